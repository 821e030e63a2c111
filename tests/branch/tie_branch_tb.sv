module tie_branch_tb;

  import tie_tb_model_pkg::*;

  localparam int F = tie_pkg::FRAC_BITS;
  localparam real RESET_NS = 64.0;
  localparam int GATE_LIMIT_CYCLES = 20000;

  // lane registers
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h004;
  localparam int THRESHOLD = 'h008;
  localparam int UNIT_INTERVAL = 'h00C;
  localparam int TIE_LIMIT = 'h014;
  localparam int EDGE_COUNT = 'h040;
  localparam int LOST_WORDS = 'h044;
  localparam int DROPPED_CROSSINGS = 'h048;
  localparam int MARK_COUNT = 'h04C;
  localparam int MARKS_DROPPED = 'h050;
  localparam int LONG_RUN_COUNT = 'h058;
  localparam int TABLE_BASE = 'h800;
  localparam int RING_BASE = 'hC00;

  // global registers
  localparam int GLOBAL = 'h8000;
  localparam int ID = 'h000;
  localparam int MARK_CTRL = 'h004;
  localparam int MARK_STATUS = 'h008;
  localparam int LISTS_SENT = 'h00C;
  localparam int LISTS_DROPPED = 'h010;
  localparam int GLOBAL_MARKS_DROPPED = 'h014;

  // clocks, resets and ports
  real core_period = 1.111;
  real mem_period = 2.0;
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic [7:0] adc_rst_n = 8'h00;
  logic timebase_start = 1'b0;
  logic [47:0] timebase_epoch = 48'h0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [3:0] scan_out;
  logic [7:0] adc_clk;
  logic [7:0][95:0] adc_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [63:0] mark_tdata;
  logic mark_tvalid;
  logic mark_tlast;
  logic mark_tready;

  tie_top dut (
    .adc_clk0       (adc_clk[0]),
    .adc_clk1       (adc_clk[1]),
    .adc_clk2       (adc_clk[2]),
    .adc_clk3       (adc_clk[3]),
    .adc_clk4       (adc_clk[4]),
    .adc_clk5       (adc_clk[5]),
    .adc_clk6       (adc_clk[6]),
    .adc_clk7       (adc_clk[7]),
    .adc_rst_n0     (adc_rst_n[0]),
    .adc_rst_n1     (adc_rst_n[1]),
    .adc_rst_n2     (adc_rst_n[2]),
    .adc_rst_n3     (adc_rst_n[3]),
    .adc_rst_n4     (adc_rst_n[4]),
    .adc_rst_n5     (adc_rst_n[5]),
    .adc_rst_n6     (adc_rst_n[6]),
    .adc_rst_n7     (adc_rst_n[7]),
    .adc_data0      (adc_data[0]),
    .adc_data1      (adc_data[1]),
    .adc_data2      (adc_data[2]),
    .adc_data3      (adc_data[3]),
    .adc_data4      (adc_data[4]),
    .adc_data5      (adc_data[5]),
    .adc_data6      (adc_data[6]),
    .adc_data7      (adc_data[7]),
    .timebase_start (timebase_start),
    .timebase_epoch (timebase_epoch),
    .mark_tdata     (mark_tdata),
    .mark_tvalid    (mark_tvalid),
    .mark_tlast     (mark_tlast),
    .mark_tready    (mark_tready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mem_clk        (mem_clk),
    .mem_rst_n      (mem_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tie_tb_adc u_adc (
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  tie_tb_reg_port u_reg (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  tie_tb_stream_sink u_stream (
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .core_rst_n  (core_rst_n),
    .mark_tdata  (mark_tdata),
    .mark_tvalid (mark_tvalid),
    .mark_tlast  (mark_tlast),
    .mark_tready (mark_tready)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    u_reg.core_period_ns = core_period;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.13;
    forever begin
      mem_clk = 1'b1;
      #(mem_period / 2.0);
      mem_clk = 1'b0;
      #(mem_period / 2.0);
    end
  end

  // messages

  string test_name = "setup";
  int errors = 0;
  real watchdog_ns = 80000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.1f ns in %s (register access 0x%04h pending: %0b)", $realtime,
                 test_name, u_reg.pending_address, u_reg.busy);
        $finish;
      end
    end
  end

  // The branch gate is sampled just after each core edge. closed_run counts the cycles
  // in which the enable has been low, so 1 is the first closed cycle.
  longint core_cycles = 0;
  int closed_run = 0;
  longint closed_cycles = 0;
  event gate_sampled;

  logic previous_lane_start = 1'b0;
  logic [7:0] previous_cfg_req = 8'h00;
  bit previous_list_out = 1'b0;
  longint lane_start_pulses = 0;
  longint last_list_write = 0;
  longint last_packet_end = 0;

  always @(posedge core_clk) begin
    #0.05;
    core_cycles++;
    if (dut.branch_enable === 1'b1) begin
      closed_run = 0;
    end else if (dut.branch_enable === 1'b0) begin
      closed_run++;
      closed_cycles++;
    end else if (core_rst_n === 1'b1) begin
      fail("branch enable unknown out of reset");
    end

    // a gate behind the branch that is enabled while the branch is closed loses its next edge
    if (dut.branch_enable === 1'b0 && (dut.pt_clk_en != 8'h00 || dut.ring_clk_en != 8'h00 || dut.merger_enable
                                       || dut.list_a_write_enable || dut.list_b_write_enable)) begin
      fail($sformatf("gate enabled behind the closed branch (table %b, ring %b, merger %b, lanes active %b)",
                     dut.pt_clk_en, dut.ring_clk_en, dut.merger_enable, dut.mark_active));
    end

    // pulses that a closed gate would stretch
    if (dut.lane_start === 1'b1 && previous_lane_start === 1'b1) fail("lane_start high for two cycles");
    if (dut.lane_start === 1'b1 && previous_lane_start !== 1'b1) lane_start_pulses++;
    previous_lane_start = dut.lane_start;
    if ((dut.u_register_port.cfg_req & previous_cfg_req) != 8'h00) fail("cfg_req high for two cycles");
    previous_cfg_req = dut.u_register_port.cfg_req;

    // a list with the stream or a partly filled list keeps the gate open from the next cycle
    if (previous_list_out && core_rst_n === 1'b1 && dut.branch_enable !== 1'b1) begin
      fail($sformatf("gate closed with a list out (with the stream %b, fill %0d)",
                     dut.u_mark_merger.lists_with_stream, dut.u_mark_merger.fill));
    end
    previous_list_out = (dut.u_mark_merger.lists_with_stream != 2'b00) || (dut.u_mark_merger.fill != 8'd0);
    if (dut.list_a_wen === 1'b1 || dut.list_b_wen === 1'b1) last_list_write = core_cycles;
    -> gate_sampled;
  end

  // every macro access that a port drives with its gate enable high must find a clock edge
  always @(posedge core_clk) begin
    logic [7:0] table_access;
    logic [7:0] ring_access;
    logic [1:0] list_write;
    table_access = dut.pt_clk_en & (dut.pt_wen | dut.pt_ren);
    ring_access = dut.ring_clk_en & (dut.ring_wen | dut.ring_ren);
    list_write = {dut.list_b_write_enable & dut.list_b_wen, dut.list_a_write_enable & dut.list_a_wen};
    #0.01;
    for (int n = 0; n < 8; n++) begin
      if (table_access[n] === 1'b1 && dut.pt_gclk[n] !== 1'b1) begin
        fail($sformatf("lane %0d table access without a clock", n));
      end
      if (ring_access[n] === 1'b1 && dut.ring_gclk[n] !== 1'b1) begin
        fail($sformatf("lane %0d ring access without a clock", n));
      end
    end
    if (list_write[0] === 1'b1 && dut.list_a_write_gclk !== 1'b1) fail("list A write without a clock");
    if (list_write[1] === 1'b1 && dut.list_b_write_gclk !== 1'b1) fail("list B write without a clock");
  end

  always @(posedge mem_clk) begin
    if (mem_rst_n === 1'b1 && mark_tvalid === 1'b1 && mark_tready === 1'b1 && mark_tlast === 1'b1) begin
      last_packet_end = core_cycles;
    end
  end

  // Waits for the sample at which the gate is in its (offset + 1)th closed cycle, so that
  // an event started now begins in that cycle. The gate must be open on entry, since the
  // first closed cycle would otherwise be unknown.
  task automatic wait_gate_closed(int offset, string where);
    int waited;
    if (closed_run != 0) begin
      fail($sformatf("%s: gate already closed for %0d cycles before the step", where, closed_run));
      return;
    end
    waited = 0;
    while (closed_run != offset + 1) begin
      @(gate_sampled);
      waited++;
      if (waited > GATE_LIMIT_CYCLES) begin
        fail($sformatf("%s: gate not closed after %0d cycles", where, waited));
        return;
      end
    end
  endtask

  // any closed cycle, for steps after events that need not open the gate
  task automatic wait_gate_any_closed(string where);
    int waited;
    waited = 0;
    while (closed_run == 0) begin
      @(gate_sampled);
      waited++;
      if (waited > GATE_LIMIT_CYCLES) begin
        fail($sformatf("%s: gate not closed after %0d cycles", where, waited));
        return;
      end
    end
  endtask

  function automatic void expect_closed(string where);
    if (dut.branch_enable !== 1'b0) fail($sformatf("%s: the gate was open when the event began", where));
  endfunction

  // register access

  task automatic lane_write(int n, int offset, logic [31:0] data);
    u_reg.write(16'((n << 12) | offset), data);
  endtask

  task automatic lane_read(int n, int offset, output logic [31:0] data);
    u_reg.read(16'((n << 12) | offset), data);
  endtask

  task automatic global_write(int offset, logic [31:0] data);
    u_reg.write(16'(GLOBAL | offset), data);
  endtask

  task automatic global_read(int offset, output logic [31:0] data);
    u_reg.read(16'(GLOBAL | offset), data);
  endtask

  task automatic expect_global(int offset, logic [31:0] expected, string where);
    logic [31:0] value;
    global_read(offset, value);
    if (value !== expected) fail($sformatf("%s: global 0x%03h read 0x%08h, expected 0x%08h", where, offset, value,
                                           expected));
  endtask

  // an access started in a chosen closed cycle, with its timing kept for the report
  longint access_cycles;
  longint opening_cycles;

  task automatic closed_access(bit write, logic [15:0] address, logic [31:0] data, int offset, string where,
                               output logic [31:0] read_data);
    bit acknowledged;
    longint start;
    wait_gate_closed(offset, where);
    expect_closed(where);
    start = core_cycles;
    u_reg.raise(write, address, data);
    while (dut.branch_enable !== 1'b1 && reg_ack !== 1'b1) @(gate_sampled);
    opening_cycles = core_cycles - start;
    u_reg.finish_raised(read_data, acknowledged);
    access_cycles = core_cycles - start;
  endtask

  task automatic closed_read(logic [15:0] address, logic [31:0] expected, int offset, string where,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    closed_access(1'b0, address, 32'h0, offset, where, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", where,
                                                             value, address, expected));
    note($sformatf("%s: closed cycle %0d, gate open after %0d cycles, access %0d cycles", where, offset + 1,
                   opening_cycles, access_cycles));
  endtask

  task automatic closed_write(logic [15:0] address, logic [31:0] data, int offset, string where);
    logic [31:0] value;
    closed_access(1'b1, address, data, offset, where, value);
    if (value !== 32'h0) fail($sformatf("%s: write returned 0x%08h", where, value));
    note($sformatf("%s: closed cycle %0d, gate open after %0d cycles, access %0d cycles", where, offset + 1,
                   opening_cycles, access_cycles));
  endtask

  // lanes: stimulus, reference model and marks

  tie_tb_lane_model model [8];
  int model_fed [8];
  int first_beat [8];
  int arm_index [8];
  int wave_start [8];
  bit strobe_waiting [8];
  longint unsigned strobe_epoch [8];
  bit epoch_expected [8];
  longint unsigned expected_epoch [8];
  longint strobes_sent = 0;

  initial begin
    for (int n = 0; n < 8; n++) begin
      model[n] = new();
      strobe_waiting[n] = 0;
      epoch_expected[n] = 0;
    end
  end

  task automatic wait_words(int n, int words);
    repeat (words) @(posedge adc_clk[n]);
  endtask

  // A clock-like signal with jitter, and the lane and the model set to match. The unit
  // interval moves a little with every run, so that no two runs send equal packets.
  int runs = 0;

  task automatic prepare_lane(int n, real unit, int tie_limit_value);
    unit = unit - 0.0007 * runs;
    runs++;
    u_adc.set_mid(n);
    u_adc.unit_samples[n] = unit;
    u_adc.ramp_samples[n] = 1.6;
    u_adc.jitter_samples[n] = 0.08;
    u_adc.short_every[n] = 0;
    u_adc.pattern[n] = u_adc.PATTERN_CLOCK;
    model[n] = new();
    model[n].unit_interval = int'((unit + 0.004) * 65536.0);
    model[n].tie_limit = tie_limit_value;
    lane_write(n, UNIT_INTERVAL, model[n].unit_interval);
    lane_write(n, TIE_LIMIT, model[n].tie_limit);
  endtask

  // arming started in a chosen closed cycle
  task automatic arm_closed(int n, int offset, string where);
    model[n].arm(strobe_waiting[n]);
    epoch_expected[n] = strobe_waiting[n];
    expected_epoch[n] = strobe_epoch[n];
    first_beat[n] = u_stream.beats[n].size();
    closed_write(16'((n << 12) | CTRL), 32'h1, offset, where);
    strobe_waiting[n] = 0;
    arm_index[n] = u_adc.index[n];
  endtask

  // after CLEAR, mid-level words and then the signal
  task automatic start_signal(int n, string where);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      lane_read(n, STATUS, status);
      if (status[0] && !status[3]) break;
      if ($realtime - start > 3000) begin
        fail($sformatf("%s: lane %0d not armed and cleared (STATUS 0x%08h)", where, n, status));
        break;
      end
      #10;
    end
    wait_words(n, 16);
    u_adc.start_wave(n);
    wave_start[n] = u_adc.index[n];
    model_fed[n] = wave_start[n];
  endtask

  // disarm, then let the lane drain until the gate closes
  task automatic disarm_and_drain(int n, string where);
    logic [31:0] status;
    lane_write(n, CTRL, 32'h0);
    u_adc.set_mid(n);
    wait_gate_any_closed(where);
    lane_read(n, STATUS, status);
    if (status[2:0] !== 3'b100) begin
      fail($sformatf("%s: lane %0d STATUS 0x%08h after the gate closed", where, n, status));
    end
  endtask

  function automatic void feed_model(int n, int upto);
    while (model_fed[n] < upto) begin
      if (model_fed[n] >= u_adc.HISTORY_WORDS) begin
        fail("stimulus history exhausted");
        return;
      end
      model[n].word(u_adc.history[n][model_fed[n]]);
      model_fed[n]++;
    end
  endfunction

  // counters and marks of a drained lane against the model and the stream
  task automatic check_run(int n, string where, int least_marks);
    logic [31:0] edges;
    logic [31:0] value;
    logic [31:0] made;
    logic [31:0] dropped;
    int received;
    longint unsigned mask;
    longint unsigned offset;
    longint unsigned difference;

    lane_read(n, EDGE_COUNT, edges);
    while (model[n].edge_count < edges && model_fed[n] < u_adc.index[n]) feed_model(n, model_fed[n] + 1);
    if (model[n].edge_count != edges) begin
      fail($sformatf("%s: lane %0d took %0d edges, the model %0d at a word boundary", where, n, edges,
                     model[n].edge_count));
    end
    lane_read(n, LOST_WORDS, value);
    if (value !== 0) fail($sformatf("%s: lane %0d LOST_WORDS %0d", where, n, value));
    lane_read(n, DROPPED_CROSSINGS, value);
    if (value !== model[n].dropped_crossings) fail($sformatf("%s: lane %0d DROPPED_CROSSINGS %0d, expected %0d",
                                                             where, n, value, model[n].dropped_crossings));
    lane_read(n, LONG_RUN_COUNT, value);
    if (value !== model[n].long_run_count) fail($sformatf("%s: lane %0d LONG_RUN_COUNT %0d, expected %0d", where, n,
                                                          value, model[n].long_run_count));
    lane_read(n, MARK_COUNT, made);
    lane_read(n, MARKS_DROPPED, dropped);
    received = u_stream.beats[n].size() - first_beat[n];
    if (made !== model[n].mark_count) fail($sformatf("%s: lane %0d MARK_COUNT %0d, expected %0d", where, n, made,
                                                     model[n].mark_count));
    if (dropped !== 0) fail($sformatf("%s: lane %0d MARKS_DROPPED %0d", where, n, dropped));
    if (received != made) fail($sformatf("%s: lane %0d %0d marks on the stream, MARK_COUNT %0d", where, n,
                                         received, made));
    if (made < least_marks) fail($sformatf("%s: lane %0d made only %0d marks", where, n, made));

    // fields equal, timestamps at one whole-word offset from the model's
    mask = (longint'(1) << 50) - 1;
    for (int k = 0; k < received && k < model[n].marks.size(); k++) begin
      logic [63:0] beat;
      beat = u_stream.beats[n][first_beat[n] + k];
      difference = (longint'(beat[49:0]) - longint'(model[n].marks[k][49:0])) & mask;
      if (beat[63:50] !== {3'(n), model[n].marks[k][60:50]}) begin
        fail($sformatf("%s: lane %0d mark %0d 0x%016h, expected fields of 0x%016h", where, n, k, beat,
                       {3'(n), model[n].marks[k]}));
        break;
      end
      if (k == 0) begin
        offset = difference;
        if (offset % (longint'(1) << 11) != 0) begin
          fail($sformatf("%s: lane %0d mark timestamps off by %0d, no whole word", where, n, offset));
          break;
        end
      end else if (difference != offset) begin
        fail($sformatf("%s: lane %0d mark %0d timestamp offset moved", where, n, k));
        break;
      end
    end

    // a strobe while the lane was idle numbers the first word after arming
    if (epoch_expected[n] && received > 0) begin
      longint unsigned words;
      longint unsigned low;
      longint unsigned high;
      longint unsigned span;
      span = longint'(1) << 39;
      words = offset >> 11;
      low = expected_epoch[n] % span;
      high = (expected_epoch[n] + longint'(wave_start[n] - arm_index[n]) + 4) % span;
      if (words < low || words > high) begin
        fail($sformatf("%s: lane %0d marks count words from 0x%0h, expected 0x%0h to 0x%0h", where, n, words, low,
                       high));
      end else begin
        note($sformatf("%s: lane %0d marks number words from epoch 0x%0h (word %0d of the run at the wave)",
                       where, n, expected_epoch[n], words - low));
      end
    end
    note($sformatf("%s: lane %0d %0d edges, %0d marks, %0d on the stream", where, n, edges, made, received));
  endtask

  task automatic compare_table(int n, string where);
    logic [31:0] low;
    logic [31:0] high;
    int differences;
    differences = 0;
    for (int p = 0; p < 128; p++) begin
      lane_read(n, TABLE_BASE + 8 * p, low);
      lane_read(n, TABLE_BASE + 8 * p + 4, high);
      if ({high, low} !== model[n].table_entry[p]) begin
        differences++;
        if (differences <= 4) fail($sformatf("%s: lane %0d table entry %0d 0x%016h, expected 0x%016h", where, n, p,
                                             {high, low}, model[n].table_entry[p]));
      end
    end
  endtask

  // a full run: arming in a closed cycle, marks on the stream, disarm, drain until the gate closes
  task automatic marked_run(int n, int offset, int words, int least_marks, string where,
                            bit stream_while_armed = 0);
    int packets;
    arm_closed(n, offset, $sformatf("%s arming", where));
    start_signal(n, where);
    packets = u_stream.packet_count;
    wait_words(n, words);
    if (stream_while_armed && u_stream.beats[n].size() == first_beat[n]) begin
      fail($sformatf("%s: no mark on the stream while armed", where));
    end
    disarm_and_drain(n, where);
    if (u_stream.packet_count == packets) fail($sformatf("%s: no packet ended with mark_tlast", where));
    check_run(n, where, least_marks);
  endtask

  // tests

  // 1: table write, table read back, ring read and global read, each in a closed cycle
  task automatic test_register_access();
    logic [31:0] value;
    logic [63:0] entry;
    int patterns [$];
    int n;
    n = 1;
    test_name = "register access";

    // entries with counts, from a run with the gate held open by the lane
    prepare_lane(n, 3.99, 16);
    u_adc.pattern[n] = u_adc.PATTERN_PRBS;
    marked_run(n, 0, 300, 4, "table fill");
    for (int p = 0; p < 128 && patterns.size() < 3; p++) begin
      if (model[n].table_entry[p][63:52] > 2) patterns.push_back(p);
    end
    if (patterns.size() < 3) fail("fewer than three table entries were updated");

    for (int offset = 0; offset < 3 && offset < patterns.size(); offset++) begin
      int p;
      int slot;
      p = patterns[offset];
      entry = model[n].table_entry[p];
      closed_write(16'((n << 12) | (TABLE_BASE + 8 * p)), 32'hDEAD_BEEF, offset, "table write");
      closed_read(16'((n << 12) | (TABLE_BASE + 8 * p)), entry[31:0], offset, "table low read");
      closed_read(16'((n << 12) | (TABLE_BASE + 8 * p + 4)), entry[63:32], offset, "table high read");

      // the ring's timestamps count from arming, so only the fields above them are compared
      slot = (model[n].ring_wptr + 63 - offset) % 64;
      closed_access(1'b0, 16'((n << 12) | (RING_BASE + 8 * slot)), 32'h0, offset, "ring low read", value);
      closed_read(16'((n << 12) | (RING_BASE + 8 * slot + 4)), model[n].ring[slot][63:32], offset, "ring high read",
                  32'hFFFF_FFFC);
      closed_read(16'(GLOBAL | ID), 32'h0002_0000 | F, offset, "global read");
      closed_write(16'((7 << 12) | TIE_LIMIT), 32'h0001_2340 + offset, offset, "register write");
      closed_read(16'((7 << 12) | TIE_LIMIT), 32'h0001_2340 + offset, offset, "register read");
    end

    // one access with the gate held open, for the latency with it closed
    lane_write(n, CTRL, 32'h1);
    wait_words(n, 4);
    begin
      bit acknowledged;
      longint start;
      start = core_cycles;
      u_reg.raise(1'b0, 16'(GLOBAL | ID), 32'h0);
      u_reg.finish_raised(value, acknowledged);
      note($sformatf("global read with the gate open: access %0d cycles", core_cycles - start));
    end
    lane_write(n, CTRL, 32'h0);
    wait_gate_any_closed("register access end");
  endtask

  // 2: arming in a closed cycle, marks on the stream, drain until the gate closes
  task automatic test_arming();
    int n;
    n = 2;
    test_name = "arming";
    global_write(MARK_CTRL, 64);
    for (int offset = 0; offset < 3; offset++) begin
      prepare_lane(n, 3.99 - 0.01 * offset, 16);
      marked_run(n, offset, 400, 10, $sformatf("arming run %0d", offset), 1);
    end
  endtask

  // Arming while the lane drains: the lane is idle for one cycle between the drain and CLEAR,
  // with no wake term of its own in that cycle. The gates behind the branch must not open
  // while it is closed, and CLEAR must reach every table entry.
  task automatic test_arming_while_draining();
    int n;
    int dips;
    int unsigned unit_interval;
    n = 2;
    test_name = "arming while draining";
    prepare_lane(n, 3.99, 'h3FFFF);
    u_adc.pattern[n] = u_adc.PATTERN_PRBS;
    arm_closed(n, 0, "first arming");
    start_signal(n, "first run");
    wait_words(n, 200);
    lane_write(n, CTRL, 32'h0);
    unit_interval = model[n].unit_interval;
    model[n] = new();
    model[n].unit_interval = unit_interval;
    model[n].tie_limit = 16;
    model[n].arm(strobe_waiting[n]);
    epoch_expected[n] = 0;
    first_beat[n] = u_stream.beats[n].size();
    lane_write(n, CTRL, 32'h1);
    if (dut.u_lane2.status_draining !== 1'b1) fail("the arming did not meet the drain");

    // watch the cycle between the drain and CLEAR
    dips = 0;
    for (int k = 0; k < 2000 && dut.u_lane2.status_clearing !== 1'b1; k++) begin
      @(gate_sampled);
      if (dut.branch_enable !== 1'b1) dips++;
    end
    @(gate_sampled);
    if (dut.branch_enable !== 1'b1) dips++;
    note($sformatf("gate closed %0d cycles between the drain and CLEAR", dips));
    lane_write(n, TIE_LIMIT, model[n].tie_limit);
    u_adc.set_mid(n);
    start_signal(n, "second run");
    wait_words(n, 200);
    disarm_and_drain(n, "second run");
    check_run(n, "second run", 4);
    compare_table(n, "second run");
  endtask

  // 3: the last marks of a short run reach the lists and the stream as the lane drains
  task automatic test_last_marks();
    int n;
    int words [3] = '{6, 13, 29};
    n = 3;
    test_name = "last marks";
    global_write(MARK_CTRL, 4);
    for (int offset = 0; offset < 3; offset++) begin
      string where;
      longint closing;
      where = $sformatf("last marks run %0d", offset);
      prepare_lane(n, 3.98, 0);
      arm_closed(n, offset, $sformatf("%s arming", where));
      start_signal(n, where);
      wait_words(n, words[offset]);

      // disarm with marks in the lane's queue
      for (int k = 0; k < 2000 && dut.u_lane3.mark_valid !== 1'b1; k++) @(posedge core_clk);
      if (dut.u_lane3.mark_valid !== 1'b1) fail($sformatf("%s: no mark in the lane's queue", where));
      lane_write(n, CTRL, 32'h0);
      u_adc.set_mid(n);
      wait_gate_any_closed(where);
      closing = core_cycles - closed_run + 1;
      note($sformatf("%s: gate closed %0d cycles after the last list write, %0d after the last mark_tlast",
                     where, closing - last_list_write, closing - last_packet_end));
      if (closing - last_packet_end > 16) fail($sformatf("%s: gate closed %0d cycles after the last packet", where,
                                                         closing - last_packet_end));
      check_run(n, where, 4);
    end
  endtask

  // 4: a list held by mark_tready keeps the gate open until it has been sent
  task automatic test_held_stream();
    int n;
    logic [31:0] value;
    longint held_closed;
    longint packets;
    n = 4;
    test_name = "held stream";
    global_write(MARK_CTRL, 64);
    for (int offset = 0; offset < 3; offset++) begin
      string where;
      where = $sformatf("held stream run %0d", offset);
      prepare_lane(n, 3.98, 0);
      u_stream.ready_mode = 2;
      arm_closed(n, offset, $sformatf("%s arming", where));
      start_signal(n, where);
      wait_words(n, 20 + 5 * offset);
      lane_write(n, CTRL, 32'h0);
      u_adc.set_mid(n);

      // the lane drains into the merger, the list is handed over and waits
      for (int k = 0; k < 5000 && (dut.u_lane4.mark_active !== 1'b0 || dut.u_mark_merger.lists_with_stream == 2'b00);
           k++) begin
        @(posedge core_clk);
      end
      if (dut.u_mark_merger.lists_with_stream == 2'b00) fail($sformatf("%s: no list handed over", where));
      held_closed = closed_cycles;
      repeat (1500) @(posedge core_clk);
      if (closed_cycles != held_closed) fail($sformatf("%s: gate closed %0d cycles with a list held", where,
                                                       closed_cycles - held_closed));
      if (mark_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while held", where));
      global_read(MARK_STATUS, value);
      if (value[1:0] == 2'b00) fail($sformatf("%s: MARK_STATUS 0x%08h shows no list with the stream", where, value));
      note($sformatf("%s: gate open for 1500 cycles with a list held (MARK_STATUS 0x%08h)", where, value));

      packets = u_stream.packet_count;
      u_stream.ready_mode = 0;
      wait_gate_any_closed(where);
      if (u_stream.packet_count == packets) fail($sformatf("%s: gate closed before the list ended", where));
      note($sformatf("%s: gate closed %0d cycles after the list's mark_tlast", where,
                     core_cycles - closed_run + 1 - last_packet_end));
      check_run(n, where, 10);
    end
  endtask

  // 5: each reset alone in a closed cycle, then an access and an arming
  task automatic test_resets();
    int n;
    logic [31:0] value;
    logic [31:0] sent;
    n = 5;
    test_name = "resets";
    global_write(MARK_CTRL, 64);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 3; offset++) begin
        string name;
        string where;
        longint closed_before;
        name = (kind == 0) ? "core_rst_n" : (kind == 1) ? "mem_rst_n" : "adc_rst_n5";
        where = $sformatf("%s in closed cycle %0d", name, offset + 1);
        global_read(LISTS_SENT, sent);
        wait_gate_closed(offset, where);
        expect_closed(where);
        closed_before = closed_cycles;
        case (kind)
          0: core_rst_n = 1'b0;
          1: mem_rst_n = 1'b0;
          default: adc_rst_n[n] = 1'b0;
        endcase
        #(RESET_NS);
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        adc_rst_n[n] = 1'b1;
        if (kind == 0 && closed_cycles != closed_before) fail($sformatf("%s: gate closed during the core reset", where));
        note($sformatf("%s: gate closed %0d of the %0d cycles of the reset", where, closed_cycles - closed_before,
                       int'(RESET_NS / core_period)));

        // an access in a closed cycle after the reset, and the state it left
        if (kind == 0) begin
          for (int k = 0; k < 8; k++) strobe_waiting[k] = 0;
          closed_read(16'(GLOBAL | MARK_CTRL), 32'h400, 0, $sformatf("%s, first read", where));
          closed_read(16'((n << 12) | THRESHOLD), 32'h0900_0700, 0, $sformatf("%s, lane read", where));
          expect_global(LISTS_SENT, 0, where);
          global_write(MARK_CTRL, 64);
        end else begin
          wait_gate_any_closed(where);
          begin
            bit acknowledged;
            u_reg.raise(1'b0, 16'(GLOBAL | LISTS_SENT), 32'h0);
            u_reg.finish_raised(value, acknowledged);
          end
          if (value !== sent) fail($sformatf("%s: LISTS_SENT %0d, was %0d", where, value, sent));
          expect_global(LISTS_DROPPED, 0, where);
          expect_global(GLOBAL_MARKS_DROPPED, 0, where);
        end
        prepare_lane(n, 3.99, 16);
        marked_run(n, offset, 120, 4, where);
      end
    end
  endtask

  // 6: a start strobe in a closed cycle, taken by every idle lane and applied at arming
  task automatic test_timebase();
    int n;
    logic [31:0] status;
    longint unsigned epochs [3] = '{48'h12_3456_0000, 48'h23_4567_8000, 48'h34_5678_9000};
    n = 6;
    test_name = "timebase";
    global_write(MARK_CTRL, 64);
    for (int offset = 0; offset < 3; offset++) begin
      string where;
      longint start;
      longint pulses;
      where = $sformatf("strobe in closed cycle %0d", offset + 1);
      prepare_lane(n, 3.99, 16);
      pulses = lane_start_pulses;
      wait_gate_closed(offset, where);
      expect_closed(where);
      start = core_cycles;
      timebase_start = 1'b1;
      timebase_epoch = epochs[offset];
      @(posedge core_clk);
      #0.2;
      timebase_start = 1'b0;
      timebase_epoch = 48'($urandom);
      strobes_sent++;
      for (int k = 0; k < 8; k++) begin
        strobe_waiting[k] = 1;
        strobe_epoch[k] = epochs[offset];
      end
      while (dut.branch_enable !== 1'b1) @(gate_sampled);
      note($sformatf("%s: gate open after %0d cycles", where, core_cycles - start));
      repeat (4) @(posedge core_clk);
      if (lane_start_pulses != pulses + 1) fail($sformatf("%s: %0d lane strobes", where, lane_start_pulses - pulses));
      for (int k = 0; k < 8; k++) begin
        lane_read(k, STATUS, status);
        if (status[7] !== 1'b1) fail($sformatf("%s: lane %0d STATUS 0x%08h, strobe not pending",
                                                                   where, k, status));
      end
      marked_run(n, offset, 120, 4, where);
    end
  endtask

  initial begin
    #3.1;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    adc_rst_n = 8'h00;
    #(RESET_NS);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    adc_rst_n = 8'hFF;
    repeat (12) @(posedge core_clk);

    test_register_access();
    test_arming();
    test_arming_while_draining();
    test_last_marks();
    test_held_stream();
    test_resets();
    test_timebase();

    test_name = "end";
    if (lane_start_pulses != strobes_sent) fail($sformatf("%0d lane strobes for %0d strobes", lane_start_pulses,
                                                         strobes_sent));
    errors += u_reg.errors + u_stream.errors;
    $display("NOTE %0d core cycles, %0d with the gate closed", core_cycles, closed_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
