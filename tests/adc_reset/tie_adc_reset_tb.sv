module tie_adc_reset_tb;

  localparam real RESET_NS = 64.0;
  localparam real SETTLE_NS = 110.0;
  localparam real HOLD_NS = 3000.0;
  localparam logic [31:0] STANDBY = 32'h0000_0008;

  // lane registers
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h004;
  localparam int TIE_LIMIT = 'h014;
  localparam int RING_CTRL = 'h020;
  localparam int EDGE_COUNT = 'h040;
  localparam int LOST_WORDS = 'h044;
  localparam int TABLE_LO = 'h800;
  localparam int RING_LO = 'hC00;

  // global registers
  localparam int GLOBAL = 'h8000;
  localparam int MARK_CTRL = 'h004;
  localparam int MARK_STATUS = 'h008;

  // ways of stopping the run and accesses that open an idle lane's core clock
  localparam int STOP_DISARM = 0;
  localparam int STOP_ADC_RESET = 1;
  localparam int STOP_CORE_RESET = 2;
  localparam int ACCESS_TABLE = 0;
  localparam int ACCESS_RING = 1;
  localparam int ACCESS_RELEASE = 2;
  localparam int HOLD_PULSE = 0;
  localparam int HOLD_LONG = 1;
  localparam int HOLD_CLOCK_STOPPED = 2;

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
  int failed_cases = 0;
  real watchdog_ns = 200000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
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

  // marks leaving each lane and its ring writes, seen at the lane's ports
  int lane_marks [8];
  int ring_writes [8];

  initial begin
    for (int n = 0; n < 8; n++) begin
      lane_marks[n] = 0;
      ring_writes[n] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (dut.mark_valid[n] === 1'b1 && dut.mark_ready[n] === 1'b1) lane_marks[n]++;
      if (dut.ring_wen[n] === 1'b1) ring_writes[n]++;
    end
  end

  // edges of each lane's gated core clock
  int core_edges [8] = '{default: 0};

  always @(posedge dut.u_lane0.core_gclk) core_edges[0]++;
  always @(posedge dut.u_lane1.core_gclk) core_edges[1]++;
  always @(posedge dut.u_lane2.core_gclk) core_edges[2]++;
  always @(posedge dut.u_lane3.core_gclk) core_edges[3]++;
  always @(posedge dut.u_lane4.core_gclk) core_edges[4]++;
  always @(posedge dut.u_lane5.core_gclk) core_edges[5]++;
  always @(posedge dut.u_lane6.core_gclk) core_edges[6]++;
  always @(posedge dut.u_lane7.core_gclk) core_edges[7]++;

  // ADC clocks stopped from the bench, the model having no way to stop one
  logic [7:0] adc_clk_stop = 8'h00;
  int adc_edges [8] = '{default: 0};

  for (genvar k = 0; k < 8; k++) begin : g_adc_stop
    always @(adc_clk_stop[k]) begin
      if (adc_clk_stop[k]) begin
        force adc_clk[k] = 1'b0;
      end else begin
        release adc_clk[k];
      end
    end

    always @(posedge adc_clk[k]) adc_edges[k]++;
  end

  // register access

  task automatic lane_write(int n, int offset, logic [31:0] data);
    u_reg.write(16'((n << 12) | offset), data);
  endtask

  task automatic lane_read(int n, int offset, output logic [31:0] data);
    u_reg.read(16'((n << 12) | offset), data);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(int n, int words);
    repeat (words) @(posedge adc_clk[n]);
  endtask

  // the STATUS read that ended the last wait
  logic [31:0] wait_status;

  task automatic wait_lane_status(int n, int bit_index, string where);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      lane_read(n, STATUS, status);
      wait_status = status;
      if (status[bit_index] === 1'b1 && (bit_index != 0 || !status[3])) break;
      if ($realtime - start > 4000) begin
        fail($sformatf("%s: STATUS 0x%08h, bit %0d not 1", where, status, bit_index));
        break;
      end
    end
  endtask

  task automatic wait_standby(string where);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      u_reg.read(16'(GLOBAL | MARK_STATUS), value);
      if (value === STANDBY) break;
      if ($realtime - start > 4000) begin
        fail($sformatf("%s: MARK_STATUS 0x%08h, no standby", where, value));
        break;
      end
    end
  endtask

  task automatic adc_reset_pulse(int n);
    adc_rst_n[n] = 1'b0;
    #(RESET_NS);
    adc_rst_n[n] = 1'b1;
  endtask

  // The term opens the core clock once as it rises. Any later edge while the reset is held,
  // with the ADC clock running or stopped, is idle power the lane must not spend.
  task automatic held_adc_reset(int n, bit stop_clock);
    int rise_edges;
    int held_edges;
    int stopped_edges;
    rise_edges = core_edges[n];
    adc_rst_n[n] = 1'b0;
    wait_core(20);
    rise_edges = core_edges[n] - rise_edges;
    held_edges = core_edges[n];
    stopped_edges = adc_edges[n];
    if (stop_clock) adc_clk_stop[n] = 1'b1;
    #(HOLD_NS);
    if (stop_clock) begin
      stopped_edges = adc_edges[n] - stopped_edges;
      adc_clk_stop[n] = 1'b0;
      wait_words(n, 8);
    end
    held_edges = core_edges[n] - held_edges;
    adc_rst_n[n] = 1'b1;
    if (rise_edges == 0) fail("no core clock edge as the ADC reset term rose");
    if (held_edges > 4) fail($sformatf("%0d core clock edges while the ADC reset was held", held_edges));
    if (stop_clock && stopped_edges != 0) fail($sformatf("%0d ADC clock edges while stopped", stopped_edges));
  endtask

  task automatic strobe_now();
    timebase_start = 1'b1;
    timebase_epoch = 48'($urandom);
    @(posedge core_clk);
    #0.2;
    timebase_start = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  // one access that opens the core clock of an idle lane
  task automatic open_access(int n, int access);
    logic [31:0] unused;
    case (access)
      ACCESS_TABLE: lane_read(n, TABLE_LO + 8 * $urandom_range(0, 127), unused);
      ACCESS_RING: lane_read(n, RING_LO + 8 * $urandom_range(0, 63), unused);
      default: lane_write(n, RING_CTRL, 32'h1);
    endcase
  endtask

  // a PRBS7 run stopped while words arrive, an ADC reset on the idle lane, an access that opens
  // its core clock, then an arming on a flat input
  task automatic run_case(int n, int stop, int access, int idle_cycles, int hold = HOLD_PULSE);
    string stop_name [3] = '{"disarm", "ADC reset then disarm", "core reset"};
    string access_name [3] = '{"TABLE_LO read", "RING_LO read", "RING_CTRL release"};
    string hold_name [3] = '{"", ", ADC reset held 3 us", ", ADC reset held 3 us with its clock stopped"};
    logic [31:0] status_before;
    logic [31:0] edges_before;
    logic [31:0] lost_before;
    logic [31:0] value;
    int case_errors;
    int beats_before;
    int marks_before;
    int writes_before;

    test_name = $sformatf("lane %0d, %s, %0d idle cycles%s, %s", n, stop_name[stop], idle_cycles, hold_name[hold],
                          access_name[access]);
    case_errors = errors;
    beats_before = u_stream.beats[n].size();

    // first run with jitter and a valid epoch, no marks
    u_adc.pattern[n] = u_adc.PATTERN_PRBS;
    u_adc.unit_samples[n] = 4.0;
    u_adc.jitter_samples[n] = 0.2;
    lane_write(n, TIE_LIMIT, 32'h3FFFF);
    strobe_now();
    lane_write(n, CTRL, 32'h1);
    wait_lane_status(n, 0, "arming");
    u_adc.start_wave(n);
    wait_words(n, 40 + $urandom_range(0, 15));
    case (stop)
      STOP_DISARM: begin
        lane_write(n, CTRL, 32'h0);
      end
      STOP_ADC_RESET: begin
        adc_reset_pulse(n);
        wait_words(n, 20 + $urandom_range(0, 7));
        lane_write(n, CTRL, 32'h0);
      end
      default: begin
        core_reset_pulse();
        u_reg.write(16'(GLOBAL | MARK_CTRL), 32'd16);
      end
    endcase
    wait_lane_status(n, 2, "stop");
    u_adc.set_mid(n);
    marks_before = lane_marks[n];
    writes_before = ring_writes[n];
    status_before = wait_status;

    // idle lane: ADC reset, then one access, after which only ts_valid has changed
    wait_core(idle_cycles);
    if (hold == HOLD_PULSE) begin
      adc_reset_pulse(n);
    end else begin
      held_adc_reset(n, hold == HOLD_CLOCK_STOPPED);
    end
    #(SETTLE_NS);
    lane_read(n, EDGE_COUNT, edges_before);
    lane_read(n, LOST_WORDS, lost_before);
    open_access(n, access);
    lane_read(n, EDGE_COUNT, value);
    if (value !== edges_before) fail($sformatf("EDGE_COUNT %0d after the access, %0d before", value, edges_before));
    lane_read(n, LOST_WORDS, value);
    if (value !== lost_before) fail($sformatf("LOST_WORDS %0d after the access, %0d before", value, lost_before));
    if (ring_writes[n] != writes_before) fail($sformatf("%0d ring writes while idle", ring_writes[n] - writes_before));
    lane_read(n, STATUS, value);
    if (value !== (status_before & ~32'h20)) begin
      fail($sformatf("STATUS 0x%08h after the ADC reset and the access, expected 0x%08h", value, status_before & ~32'h20));
    end

    // arming on a flat input, every valid TIE a mark
    lane_write(n, TIE_LIMIT, 32'h0);
    lane_write(n, CTRL, 32'h1);
    wait_lane_status(n, 0, "second arming");
    wait_words(n, 60);
    lane_read(n, STATUS, value);
    if (value[13:8] !== 6'd0) fail($sformatf("STATUS 0x%08h, ring_wptr %0d on a flat input", value, value[13:8]));
    lane_read(n, EDGE_COUNT, value);
    if (value !== 32'h0) fail($sformatf("EDGE_COUNT %0d on a flat input", value));
    lane_read(n, LOST_WORDS, value);
    if (value !== 32'h0) fail($sformatf("LOST_WORDS %0d on a flat input", value));
    lane_write(n, CTRL, 32'h0);
    wait_lane_status(n, 2, "second disarm");
    wait_standby("after the second run");
    if (lane_marks[n] != marks_before) fail($sformatf("%0d marks left the lane", lane_marks[n] - marks_before));
    if (u_stream.beats[n].size() != beats_before) begin
      fail($sformatf("%0d beats of the lane on the stream", u_stream.beats[n].size() - beats_before));
    end

    if (errors != case_errors) failed_cases++;
    $display("CASE %s: %s", test_name, (errors == case_errors) ? "pass" : "fail");
  endtask

  int idle_cycles [6] = '{10, 37, 96, 173, 288, 400};
  int cases = 0;

  initial begin
    #3.1;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    adc_rst_n = 8'h00;
    #(RESET_NS);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    adc_rst_n = 8'hFF;
    wait_core(24);
    u_reg.write(16'(GLOBAL | MARK_CTRL), 32'd16);

    // every stop with every access, two idle waits each, on lanes in turn
    for (int stop = 0; stop < 3; stop++) begin
      for (int access = 0; access < 3; access++) begin
        for (int k = 0; k < 2; k++) begin
          run_case(cases % 8, stop, access, idle_cycles[(3 * stop + access + 4 * k) % 6]);
          cases++;
        end
      end
    end

    // ADC resets held long on idle lanes, with the ADC clock running, then stopped
    for (int hold = HOLD_LONG; hold <= HOLD_CLOCK_STOPPED; hold++) begin
      for (int access = 0; access < 3; access++) begin
        run_case(cases % 8, STOP_DISARM, access, idle_cycles[(3 * hold + access) % 6], hold);
        cases++;
      end
    end

    test_name = "end";
    errors += u_reg.errors + u_stream.errors;
    $display("%0d cases, %0d failed", cases, failed_cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
