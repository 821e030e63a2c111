module tie_burst_tb;

  import tie_tb_model_pkg::*;

  localparam int F = tie_pkg::FRAC_BITS;
  localparam real RESET_NS = 64.0;
  localparam int PATTERN_WORDS = 4000;
  localparam logic [11:0] LOW = 12'h100;
  localparam logic [11:0] HIGH = 12'hF00;

  // lane registers
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h004;
  localparam int UNIT_INTERVAL = 'h00C;
  localparam int EDGE_COUNT = 'h040;
  localparam int LOST_WORDS = 'h044;
  localparam int DROPPED_CROSSINGS = 'h048;
  localparam int RING_BASE = 'hC00;

  // Lanes 0 to 5 repeat r words of four crossings and r empty words, which is two edges a
  // word with a backlog of at most r x 1.696 edges. Lanes 6 and 7 take a 1010 burst at 2.56
  // edges a word, and 76 words are the least that the queue and the FIFO hold at every F.
  int run_words [8] = '{2, 3, 4, 5, 6, 7, 0, 0};
  int burst_words [8] = '{0, 0, 0, 0, 0, 0, 64, 76};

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

  int errors = 0;
  real watchdog_ns = 60000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.1f ns (register access 0x%04h pending: %0b)", $realtime,
                 u_reg.pending_address, u_reg.busy);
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

  task automatic wait_words(int n, int words);
    repeat (words) @(posedge adc_clk[n]);
  endtask

  task automatic wait_lane_status(int n, int bit_index, string where);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      lane_read(n, STATUS, status);
      if (status[bit_index] === 1'b1 && !status[3]) break;
      if ($realtime - start > 4000) begin
        fail($sformatf("%s: lane %0d STATUS 0x%08h, bit %0d low", where, n, status, bit_index));
        break;
      end
    end
  endtask

  // stimulus and reference

  tie_tb_lane_model model [8];
  int stimulus_start [8];

  function automatic logic [95:0] crossing_word(bit four);
    logic [95:0] word;
    for (int i = 0; i < 8; i++) begin
      word[12*i +: 12] = (four && (i % 4 == 1 || i % 4 == 2)) ? HIGH : LOW;
    end
    return word;
  endfunction

  task automatic prepare_lane(int n);
    model[n] = new();
    if (run_words[n] > 0) begin
      u_adc.mid_level[n] = LOW;
      for (int k = 0; k < PATTERN_WORDS; k++) begin
        u_adc.file_words[n][k] = crossing_word((k / run_words[n]) % 2 == 0);
      end
      u_adc.file_length[n] = PATTERN_WORDS;
      model[n].unit_interval = 'h020000;
    end else begin
      u_adc.unit_samples[n] = 3.125;
      u_adc.ramp_samples[n] = 1.6;
      u_adc.jitter_samples[n] = 0.0;
      u_adc.pattern[n] = u_adc.PATTERN_CLOCK;
      model[n].unit_interval = 'h032000;
    end
    lane_write(n, UNIT_INTERVAL, model[n].unit_interval);
    model[n].arm(1'b0);
  endtask

  task automatic start_stimulus(int n);
    if (run_words[n] > 0) begin
      u_adc.start_file(n);
    end else begin
      u_adc.start_wave(n);
    end
    stimulus_start[n] = u_adc.index[n];
  endtask

  // the 1010 bursts end on the mid level, so the bus goes quiet without a crossing
  task automatic end_bursts();
    fork
      begin
        wait_words(6, burst_words[6]);
        u_adc.set_mid(6);
      end
      begin
        wait_words(7, burst_words[7]);
        u_adc.set_mid(7);
      end
    join
  endtask

  task automatic read_ring(int n, int slot, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    lane_read(n, RING_BASE + 8 * slot, low);
    lane_read(n, RING_BASE + 8 * slot + 4, high);
    record = {high, low};
  endtask

  // The last 64 edge records against the model's. The lane counts words from arming and the
  // model from the first stimulus word, so timestamps differ by one whole-word offset.
  task automatic check_ring(int n, string name);
    logic [63:0] record;
    logic [63:0] expected;
    longint unsigned offset;
    longint unsigned difference;
    for (int slot = 0; slot < model[n].ring_written && slot < 64; slot++) begin
      read_ring(n, slot, record);
      expected = model[n].ring[slot];
      difference = (longint'(record[33:0]) - longint'(expected[33:0])) & ((longint'(1) << 34) - 1);
      if (slot == 0) offset = difference;
      if (record[63:34] !== expected[63:34] || difference != offset || difference % (longint'(8) << F) != 0) begin
        fail($sformatf("lane %0d, %s: ring slot %0d holds 0x%016h, expected 0x%016h", n, name, slot, record, expected));
        return;
      end
    end
  endtask

  task automatic check_lane(int n);
    logic [31:0] edges;
    logic [31:0] lost;
    logic [31:0] dropped;
    string name;
    int least;
    for (int k = stimulus_start[n]; k < u_adc.index[n]; k++) begin
      model[n].word(u_adc.history[n][k]);
    end
    lane_read(n, EDGE_COUNT, edges);
    lane_read(n, LOST_WORDS, lost);
    lane_read(n, DROPPED_CROSSINGS, dropped);
    if (run_words[n] > 0) begin
      name = $sformatf("runs of %0d", run_words[n]);
    end else begin
      name = $sformatf("1010 burst of %0d words", burst_words[n]);
    end
    $display("lane %0d, %s: EDGE_COUNT %0d, expected %0d, LOST_WORDS %0d, DROPPED_CROSSINGS %0d", n, name, edges,
             model[n].edge_count, lost, dropped);
    least = (run_words[n] > 0) ? 2 * PATTERN_WORDS - 4 * run_words[n] : 2 * burst_words[n];
    if (model[n].edge_count < least) fail($sformatf("lane %0d, %s: %0d edges offered", n, name, model[n].edge_count));
    if (lost != 0) fail($sformatf("lane %0d, %s: LOST_WORDS %0d", n, name, lost));
    if (dropped != model[n].dropped_crossings) fail($sformatf("lane %0d, %s: DROPPED_CROSSINGS %0d", n, name, dropped));
    if (edges != model[n].edge_count) begin
      fail($sformatf("lane %0d, %s: EDGE_COUNT %0d, expected %0d", n, name, edges, model[n].edge_count));
    end
    check_ring(n, name);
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
    repeat (24) @(posedge core_clk);

    $display("NOTE FRAC_BITS %0d", F);
    for (int n = 0; n < 8; n++) begin
      prepare_lane(n);
      lane_write(n, CTRL, 32'h1);
    end
    for (int n = 0; n < 8; n++) begin
      wait_lane_status(n, 0, "arming");
    end
    wait_words(0, 16);
    for (int n = 0; n < 8; n++) begin
      start_stimulus(n);
    end
    end_bursts();
    wait_words(0, PATTERN_WORDS + 64);

    for (int n = 0; n < 8; n++) begin
      lane_write(n, CTRL, 32'h0);
    end
    for (int n = 0; n < 8; n++) begin
      wait_lane_status(n, 2, "drain");
    end
    for (int n = 0; n < 8; n++) begin
      check_lane(n);
    end

    errors += u_reg.errors + u_stream.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
