module tie_tb;

  import tie_tb_model_pkg::*;

  localparam int F = tie_pkg::FRAC_BITS;
  localparam int MAX_MARKS = 8192;
  localparam int MAX_PARAMS = 512;

  // lane registers
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h004;
  localparam int THRESHOLD = 'h008;
  localparam int UNIT_INTERVAL = 'h00C;
  localparam int LOOP_GAIN = 'h010;
  localparam int TIE_LIMIT = 'h014;
  localparam int DDJ_LIMIT = 'h018;
  localparam int TIE_SCALE = 'h01C;
  localparam int RING_CTRL = 'h020;
  localparam int EDGE_COUNT = 'h040;
  localparam int LOST_WORDS = 'h044;
  localparam int DROPPED_CROSSINGS = 'h048;
  localparam int MARK_COUNT = 'h04C;
  localparam int MARKS_DROPPED = 'h050;
  localparam int CLIPPED_COUNT = 'h054;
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
  localparam logic [31:0] ID_VALUE = 32'h0002_0000 | F;
  localparam logic [31:0] STANDBY = 32'h0000_0008;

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

  // bookkeeping and messages

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 200000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.1f ns in %s (register access 0x%04h pending: %0b)",
                 $realtime, test_name, u_reg.pending_address, u_reg.busy);
        $finish;
      end
    end
  end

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

  task automatic read_table(int n, int pattern, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    lane_read(n, TABLE_BASE + 8 * pattern, low);
    lane_read(n, TABLE_BASE + 8 * pattern + 4, high);
    entry = {high, low};
  endtask

  task automatic read_ring(int n, int slot, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    lane_read(n, RING_BASE + 8 * slot, low);
    lane_read(n, RING_BASE + 8 * slot + 4, high);
    record = {high, low};
  endtask

  task automatic read_status(int n, output logic [31:0] status);
    lane_read(n, STATUS, status);
  endtask

  // MARK_STATUS against a value, standby bit included
  task automatic expect_mark_status(logic [31:0] expected, string where);
    logic [31:0] value;
    global_read(MARK_STATUS, value);
    if (value !== expected) fail($sformatf("%s: MARK_STATUS 0x%08h, expected 0x%08h", where, value, expected));
  endtask

  task automatic expect_not_standby(string where);
    logic [31:0] value;
    global_read(MARK_STATUS, value);
    if (value[3] !== 1'b0) fail($sformatf("%s: MARK_STATUS 0x%08h shows standby", where, value));
  endtask

  // poll until standby reads 1, then expect an idle block
  task automatic wait_standby(int limit_ns, string where);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      global_read(MARK_STATUS, value);
      if (value[3] === 1'b1) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no standby after %0d ns (MARK_STATUS 0x%08h)", where, limit_ns, value));
        return;
      end
    end
    if (value !== STANDBY) fail($sformatf("%s: MARK_STATUS 0x%08h at standby", where, value));
  endtask

  // resets, strobes, arming

  task automatic all_resets(real length_ns);
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    adc_rst_n = 8'h00;
    #(length_ns);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    adc_rst_n = 8'hFF;
  endtask

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles++;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(int n, int words);
    repeat (words) @(posedge adc_clk[n]);
  endtask

  // strobe events, kept for the offset search of the mark and ring checks
  longint unsigned strobe_epoch [$];
  int strobe_word [8][$];
  realtime strobe_time [$];

  // words that may take a strobe's epoch: near the strobe, or the first words after arming
  longint unsigned event_epoch [8][$];
  int event_low [8][$];
  int event_high [8][$];

  task automatic strobe(longint unsigned epoch);
    @(posedge core_clk);
    #0.2;
    timebase_start = 1'b1;
    timebase_epoch = epoch[47:0];
    strobe_epoch.push_back(epoch);
    strobe_time.push_back($realtime);
    for (int n = 0; n < 8; n++) begin
      strobe_word[n].push_back(u_adc.index[n]);
      event_epoch[n].push_back(epoch);
      event_low[n].push_back(u_adc.index[n] - 48);
      event_high[n].push_back(u_adc.index[n] + 48);
    end
    @(posedge core_clk);
    #0.2;
    timebase_start = 1'b0;
    timebase_epoch = 48'($urandom);
  endtask

  int arm_word [8][$];
  int arm_event [8][$];

  task automatic arm(int n);
    lane_write(n, CTRL, 1);
    arm_word[n].push_back(u_adc.index[n]);
    arm_event[n].push_back(strobe_epoch.size());
    if (strobe_epoch.size() > 0) begin
      event_epoch[n].push_back(strobe_epoch[strobe_epoch.size() - 1]);
      event_low[n].push_back(u_adc.index[n]);
      event_high[n].push_back(u_adc.index[n] + 400);
    end
  endtask

  task automatic disarm(int n);
    lane_write(n, CTRL, 0);
  endtask

  task automatic wait_status(int n, int bit_index, bit value, int limit_ns);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(n, status);
      if (status[bit_index] == value) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("lane %0d STATUS bit %0d not %0b after %0d ns (0x%08h)", n, bit_index, value, limit_ns, status));
        break;
      end
      #20;
    end
  endtask

  task automatic wait_armed(int n);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(n, status);
      if (status[0] && !status[3]) break;
      if ($realtime - start > 3000) begin
        fail($sformatf("lane %0d not armed and cleared (STATUS 0x%08h)", n, status));
        break;
      end
      #10;
    end
  endtask

  task automatic wait_idle(int n);
    wait_status(n, 2, 1'b1, 4000);
  endtask

  // stimulus after arming: mid-level words, then the signal
  task automatic preamble(int n);
    wait_armed(n);
    wait_words(n, 16);
  endtask

  // models

  tie_tb_lane_model model [8];
  int model_fed [8];
  tie_tb_lane_model catalogue [8];
  int catalogue_fed [8];
  int catalogue_ring [8][longint];
  int catalogue_mark [8][longint];
  bit catalogue_pol [8][$];

  initial begin
    for (int n = 0; n < 8; n++) begin
      model[n] = new();
      catalogue[n] = new();
      catalogue[n].arm(1'b1);
      catalogue_fed[n] = 0;
      model_fed[n] = 0;
    end
  end

  task automatic configure(int n, tie_tb_lane_model m);
    lane_write(n, THRESHOLD, (m.thr_hi << 16) | m.thr_lo);
    lane_write(n, UNIT_INTERVAL, m.unit_interval);
    lane_write(n, LOOP_GAIN, (m.ki << 8) | m.kp);
    lane_write(n, TIE_LIMIT, m.tie_limit);
    lane_write(n, DDJ_LIMIT, (m.ddj_min << 16) | m.ddj_limit);
    lane_write(n, TIE_SCALE, m.tie_scale);
  endtask

  function automatic void feed_model(int n, int upto);
    while (model_fed[n] < upto) begin
      model[n].word(u_adc.history[n][model_fed[n]]);
      model_fed[n]++;
    end
  endfunction

  // every crossing of the presented words, numbered by presented word, without loop effects
  function automatic void feed_catalogue(int n, int upto);
    int first_new;
    longint unsigned stamp;
    while (catalogue_fed[n] < upto && catalogue_fed[n] < u_adc.HISTORY_WORDS) begin
      first_new = catalogue[n].edges.size();
      catalogue[n].word(u_adc.history[n][catalogue_fed[n]]);
      for (int k = first_new; k < catalogue[n].edges.size(); k++) begin
        stamp = catalogue[n].stamps[k];
        catalogue_ring[n][longint'(stamp & ((longint'(1) << 34) - 1))] = k;
        catalogue_mark[n][longint'((stamp >> (F - 8)) & ((longint'(1) << 50) - 1))] = k;
        catalogue_pol[n].push_back(catalogue[n].edges[k][63]);
      end
      catalogue_fed[n]++;
    end
  endfunction

  // comparison against expected records with a whole-word offset found per lane

  longint unsigned ring_offset [8];
  bit ring_offset_known [8];
  longint unsigned mark_offset [8];
  bit mark_offset_known [8];
  int offset_changes [8];
  int offset_changes_allowed [8];

  function automatic void clear_offsets(int n, int allowed);
    ring_offset_known[n] = 0;
    mark_offset_known[n] = 0;
    offset_changes[n] = 0;
    offset_changes_allowed[n] = allowed;
  endfunction

  function automatic bit ring_match(int n, logic [63:0] seen, logic [63:0] expected, string where);
    longint unsigned difference;
    difference = (longint'(seen[33:0]) - longint'(expected[33:0])) & ((longint'(1) << 34) - 1);
    if (seen[63:34] !== expected[63:34]) begin
      fail($sformatf("lane %0d %s: record 0x%016h, expected 0x%016h (fields 63:34 differ)", n, where, seen, expected));
      return 0;
    end
    if (difference % (longint'(8) << F) != 0) begin
      fail($sformatf("lane %0d %s: timestamp 0x%09h against 0x%09h is no whole-word offset", n, where,
                     seen[33:0], expected[33:0]));
      return 0;
    end
    if (!ring_offset_known[n]) begin
      ring_offset[n] = difference;
      ring_offset_known[n] = 1;
    end else if (difference != ring_offset[n]) begin
      if (offset_changes[n] < offset_changes_allowed[n]) begin
        offset_changes[n]++;
        ring_offset[n] = difference;
      end else begin
        fail($sformatf("lane %0d %s: timestamp offset %0d words, earlier %0d words", n, where,
                       difference >> (3 + F), ring_offset[n] >> (3 + F)));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit mark_match(int n, logic [63:0] seen, logic [63:0] expected, string where);
    longint unsigned difference;
    longint unsigned mask;
    mask = (longint'(1) << 50) - 1;
    difference = (longint'(seen[49:0]) - longint'(expected[49:0])) & mask;
    if (seen[63:50] !== expected[63:50]) begin
      fail($sformatf("lane %0d %s: mark 0x%016h, expected 0x%016h", n, where, seen, expected));
      return 0;
    end
    if (difference % (longint'(1) << 11) != 0) begin
      fail($sformatf("lane %0d %s: mark timestamp 0x%013h against 0x%013h is no whole-word offset", n, where,
                     seen[49:0], expected[49:0]));
      return 0;
    end
    if (!mark_offset_known[n]) begin
      mark_offset[n] = difference;
      mark_offset_known[n] = 1;
    end else if (difference != mark_offset[n]) begin
      if (offset_changes[n] < offset_changes_allowed[n]) begin
        offset_changes[n]++;
        mark_offset[n] = difference;
      end else begin
        fail($sformatf("lane %0d %s: mark offset %0d words, earlier %0d words", n, where,
                       difference >> 11, mark_offset[n] >> 11));
        return 0;
      end
    end
    return 1;
  endfunction

  // marks from the stream against an expected list: equal, or an ordered subset when marks were dropped
  function automatic bit mark_candidate(int n, logic [63:0] beat, logic [63:0] candidate);
    longint unsigned difference;
    difference = (longint'(beat[49:0]) - longint'(candidate[49:0])) & ((longint'(1) << 50) - 1);
    if (beat[63:50] !== candidate[63:50]) return 0;
    if (difference % (longint'(1) << 11) != 0) return 0;
    if (mark_offset_known[n]) return difference == mark_offset[n];
    return 1;
  endfunction

  function automatic void compare_marks(int n, logic [63:0] expected [$], int first_beat, int made, int dropped,
                                        string where);
    int position;
    int received;
    received = u_stream.beats[n].size() - first_beat;
    if (made != expected.size()) begin
      fail($sformatf("lane %0d %s: MARK_COUNT %0d, expected %0d", n, where, made, expected.size()));
    end
    if (received != made - dropped) begin
      fail($sformatf("lane %0d %s: %0d marks on the stream, MARK_COUNT %0d less MARKS_DROPPED %0d", n, where,
                     received, made, dropped));
    end
    if (dropped > 0 && !mark_offset_known[n] && ring_offset_known[n]) begin
      mark_offset[n] = (ring_offset[n] >> (3 + F)) << 11;
      mark_offset_known[n] = 1;
    end
    position = 0;
    for (int k = first_beat; k < u_stream.beats[n].size(); k++) begin
      logic [63:0] beat;
      int best;
      beat = u_stream.beats[n][k];
      best = -1;
      if (dropped == 0) begin
        if (position < expected.size()) best = position;
      end else begin
        for (int j = position; j < expected.size() && best < 0; j++) begin
          if (mark_candidate(n, beat, with_lane(n, expected[j]))) best = j;
        end

        // a strobe may have moved the offset: take the candidate whose offset the next beat shares
        if (best < 0 && offset_changes[n] < offset_changes_allowed[n]) begin
          for (int j = position; j < expected.size() && best < 0; j++) begin
            longint unsigned shift;
            shift = (longint'(beat[49:0]) - longint'(expected[j][49:0])) & ((longint'(1) << 50) - 1);
            if (beat[60:50] == expected[j][60:50] && shift % (longint'(1) << 11) == 0) begin
              if (k + 1 == u_stream.beats[n].size()) begin
                best = j;
              end else begin
                logic [63:0] next;
                next = u_stream.beats[n][k + 1];
                for (int i = j + 1; i < expected.size() && best < 0; i++) begin
                  if (next[60:50] == expected[i][60:50]
                      && ((longint'(next[49:0]) - longint'(expected[i][49:0])) & ((longint'(1) << 50) - 1)) == shift) best = j;
                end
              end
            end
          end
        end
      end
      if (best < 0) begin
        fail($sformatf("lane %0d %s: stream mark %0d (0x%016h) not in the expected order (%0d expected, %0d received, %0d made, %0d dropped)",
                       n, where, k - first_beat, beat, expected.size(), received, made, dropped));
        break;
      end
      void'(mark_match(n, beat, with_lane(n, expected[best]), $sformatf("%s mark %0d", where, k - first_beat)));
      position = best + 1;
    end
  endfunction

  function automatic logic [63:0] with_lane(int n, logic [63:0] beat);
    logic [63:0] result;
    result = beat;
    result[63:61] = 3'(n);
    return result;
  endfunction

  // counters, status, table and ring of one lane against expected values
  task automatic compare_lane(int n, string where, logic [31:0] counters [6], logic [63:0] table_expected [128],
                              logic [63:0] ring_expected [64], int ring_written, bit ring_frozen,
                              int status_expected, logic [63:0] marks_expected [$], int first_beat);
    logic [31:0] value;
    logic [63:0] entry;
    int counter_offset [6] = '{EDGE_COUNT, LOST_WORDS, DROPPED_CROSSINGS, MARK_COUNT, CLIPPED_COUNT, LONG_RUN_COUNT};
    string counter_name [6] = '{"EDGE_COUNT", "LOST_WORDS", "DROPPED_CROSSINGS", "MARK_COUNT", "CLIPPED_COUNT",
                                "LONG_RUN_COUNT"};
    int made;
    int dropped;

    for (int k = 0; k < 6; k++) begin
      lane_read(n, counter_offset[k], value);
      if (value !== counters[k]) fail($sformatf("lane %0d %s: %s %0d, expected %0d", n, where, counter_name[k],
                                                value, counters[k]));
      if (k == 3) made = value;
    end
    lane_read(n, MARKS_DROPPED, value);
    dropped = value;

    read_status(n, value);
    if (status_expected >= 0) begin
      if (value[4] !== status_expected[4] || value[6] !== status_expected[6] || value[13:8] !== status_expected[13:8]) begin
        fail($sformatf("lane %0d %s: STATUS 0x%08h, expected ring_frozen %0b tie_clipped %0b ring_wptr %0d", n,
                       where, value, status_expected[4], status_expected[6], status_expected[13:8]));
      end
    end

    for (int p = 0; p < 128; p++) begin
      read_table(n, p, entry);
      if (entry !== table_expected[p]) fail($sformatf("lane %0d %s: table entry %0d 0x%016h, expected 0x%016h", n,
                                                      where, p, entry, table_expected[p]));
    end

    for (int slot = 0; slot < ring_written && slot < 64; slot++) begin
      read_ring(n, slot, entry);
      void'(ring_match(n, entry, ring_expected[slot], $sformatf("%s ring slot %0d", where, slot)));
    end

    compare_marks(n, marks_expected, first_beat, made, dropped, where);
    if (offset_changes_allowed[n] == 0 && ring_offset_known[n] && mark_offset_known[n]
        && ((mark_offset[n] >> 11) & ((longint'(1) << (31 - F)) - 1)) != (ring_offset[n] >> (3 + F))) begin
      fail($sformatf("lane %0d %s: marks and ring disagree on the word offset", n, where));
    end
  endtask

  task automatic compare_with_model(int n, string where, int first_beat);
    logic [31:0] counters [6];
    logic [63:0] marks [$];
    tie_tb_lane_model m;
    int status;
    m = model[n];
    if (m.edge_count < 50) fail($sformatf("lane %0d %s: only %0d edges to compare", n, where, m.edge_count));
    counters = '{m.edge_count, m.lost_words, m.dropped_crossings, m.mark_count, m.clipped_count, m.long_run_count};
    foreach (m.marks[k]) marks.push_back({3'(n), m.marks[k]});
    status = (m.ring_frozen << 4) | (m.tie_clipped << 6) | (m.ring_wptr << 8);
    compare_lane(n, where, counters, m.table_entry, m.ring, m.ring_written, m.ring_frozen, status, marks, first_beat);
  endtask

  // marks checked against every crossing of the presented words, with offsets from the strobes

  int mark_checked [8];
  int mark_event [8];
  longint unsigned mark_current [8];
  bit mark_current_known [8];
  longint unsigned mark_last_stamp [8];
  bit ts_invalid_allowed [8];

  function automatic bit catalogue_lookup_mark(int n, logic [63:0] beat, longint unsigned offset_words);
    longint unsigned key;
    int k;
    key = (longint'(beat[49:0]) - (offset_words << 11)) & ((longint'(1) << 50) - 1);
    if (!catalogue_mark[n].exists(key)) return 0;
    k = catalogue_mark[n][key];
    return catalogue_pol[n][k] == beat[57];
  endfunction

  function automatic void check_marks_against_stimulus(int n);
    feed_catalogue(n, u_adc.index[n]);
    while (mark_checked[n] < u_stream.beats[n].size()) begin
      logic [63:0] beat;
      bit found;
      beat = u_stream.beats[n][mark_checked[n]];
      mark_checked[n]++;
      if (!beat[58]) begin
        if (!ts_invalid_allowed[n]) fail($sformatf("lane %0d: mark 0x%016h without a valid timestamp", n, beat));
        continue;
      end
      found = 0;
      if (mark_current_known[n] && catalogue_lookup_mark(n, beat, mark_current[n])) begin
        found = 1;
        if (longint'(beat[49:0]) <= mark_last_stamp[n]) begin
          fail($sformatf("lane %0d: mark 0x%016h repeats or goes back in time", n, beat));
        end
      end
      // a later strobe, or arming with a strobe pending, may have set a new offset; where several
      // words fit this mark, the offset that the following marks share is taken
      if (!found) begin
        longint unsigned candidates [$];
        int candidate_event [$];
        int best;
        int best_score;
        for (int e = mark_event[n]; e < event_epoch[n].size(); e++) begin
          for (int g = event_low[n][e]; g <= event_high[n][e]; g++) begin
            if (catalogue_lookup_mark(n, beat, event_epoch[n][e] - longint'(g))) begin
              candidates.push_back(event_epoch[n][e] - longint'(g));
              candidate_event.push_back(e);
            end
          end
        end
        best = -1;
        best_score = -1;
        foreach (candidates[c]) begin
          int score;
          score = 0;
          for (int k = mark_checked[n]; k < u_stream.beats[n].size() && k < mark_checked[n] + 6; k++) begin
            if (u_stream.beats[n][k][58] && catalogue_lookup_mark(n, u_stream.beats[n][k], candidates[c])) score++;
          end
          if (score > best_score) begin
            best = c;
            best_score = score;
          end
        end
        if (best >= 0) begin
          found = 1;
          mark_current[n] = candidates[best];
          mark_current_known[n] = 1;
          mark_event[n] = candidate_event[best] + 1;
        end
      end
      if (!found) begin
        fail($sformatf("lane %0d: mark %0d (0x%016h) matches no crossing of the stimulus", n, mark_checked[n] - 1,
                       beat));
      end
      mark_last_stamp[n] = beat[49:0];
    end
  endfunction

  function automatic bit catalogue_lookup_record(int n, logic [63:0] record, longint unsigned offset_words);
    longint unsigned key;
    key = (longint'(record[33:0]) - ((offset_words * 8) << F)) & ((longint'(1) << 34) - 1);
    if (!catalogue_ring[n].exists(key)) return 0;
    return catalogue_pol[n][catalogue_ring[n][key]] == record[63];
  endfunction

  // the newest ring records, consecutive crossings of the stimulus at one offset that a strobe set
  task automatic check_newest_records(int n, int count, string where);
    logic [31:0] status;
    logic [63:0] records [$];
    logic [63:0] record;
    longint unsigned key;
    int previous;
    int best_score;
    longint unsigned best;
    feed_catalogue(n, u_adc.index[n]);
    read_status(n, status);
    for (int k = count; k >= 1; k--) begin
      read_ring(n, (int'(status[13:8]) - k + 64) % 64, record);
      if (!record[61]) fail($sformatf("lane %0d %s: newest record %0d has no valid timestamp (0x%016h)", n, where, k, record));
      else records.push_back(record);
    end
    if (records.size() == 0) return;

    // the offset that most records share, the marks' own first
    best_score = -1;
    best = 0;
    if (mark_current_known[n]) begin
      best = mark_current[n];
      best_score = 0;
      foreach (records[k]) if (catalogue_lookup_record(n, records[k], best)) best_score++;
    end
    for (int e = 0; e < event_epoch[n].size() && best_score < records.size(); e++) begin
      for (int g = event_low[n][e]; g <= event_high[n][e]; g++) begin
        longint unsigned offset_words;
        int score;
        offset_words = event_epoch[n][e] - longint'(g);
        if (!catalogue_lookup_record(n, records[records.size() - 1], offset_words)) continue;
        score = 0;
        foreach (records[k]) if (catalogue_lookup_record(n, records[k], offset_words)) score++;
        if (score > best_score) begin
          best = offset_words;
          best_score = score;
        end
      end
    end
    mark_current[n] = best;
    mark_current_known[n] = 1;

    previous = -1;
    foreach (records[k]) begin
      key = (longint'(records[k][33:0]) - ((best * 8) << F)) & ((longint'(1) << 34) - 1);
      if (!catalogue_lookup_record(n, records[k], best)) begin
        fail($sformatf("lane %0d %s: record 0x%016h matches no crossing at offset %0d", n, where, records[k], best));
        previous = -1;
        continue;
      end
      if (previous >= 0 && catalogue_ring[n][key] != previous + 1) begin
        fail($sformatf("lane %0d %s: records skip from crossing %0d to %0d", n, where, previous,
                       catalogue_ring[n][key]));
      end
      previous = catalogue_ring[n][key];
    end
  endtask

  `include "tie_tb_cases.svh"
  `include "tie_tb_scenarios.svh"
  `include "tie_tb_resets.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int n = 0; n < 8; n++) begin
      ts_invalid_allowed[n] = 0;
      clear_offsets(n, 0);
      mark_checked[n] = 0;
      mark_event[n] = 0;
      mark_current_known[n] = 0;
      mark_last_stamp[n] = 0;
    end

    // every run starts with all resets together at the minimum length
    #3.1;
    all_resets(64.0);
    wait_core(12);

    case (test_name)
      "workload": test_workload();
      "limits_marks": test_limits_marks();
      "crossings_runs": begin
        test_case_plain("crossings_runs");
        bursts(0, 3);
      end
      "saturation": test_saturation();
      "table_read": test_table_read();
      "arm_disarm": test_arm_disarm();
      "overload": test_overload();
      "reset_adc": test_reset_adc();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_all": test_reset_all();
      default: fail({"unknown test ", test_name});
    endcase

    errors += u_reg.errors + u_stream.errors;
    if (u_stream.packet_open && u_stream.core_reset_in_packet) fail("packet open at a core reset never ended with tlast");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
