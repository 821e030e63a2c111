module tie_standby_tb;

  localparam int F = tie_pkg::FRAC_BITS;
  localparam real RESET_NS = 64.0;
  localparam logic [31:0] ID_VALUE = 32'h0002_0000 | F;
  localparam logic [31:0] STANDBY = 32'h0000_0008;
  localparam int REARM_HOLD = 40;
  localparam int REARM_READS = 16;

  // lane registers
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h004;
  localparam int UNIT_INTERVAL = 'h00C;
  localparam int TIE_LIMIT = 'h014;

  // global registers
  localparam int GLOBAL = 'h8000;
  localparam int ID = 'h000;
  localparam int MARK_CTRL = 'h004;
  localparam int MARK_STATUS = 'h008;
  localparam int LISTS_DROPPED = 'h010;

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
  real watchdog_ns = 150000.0;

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

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles++;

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

  task automatic read_mark_status(output logic [31:0] value);
    global_read(MARK_STATUS, value);
  endtask

  task automatic expect_mark_status(logic [31:0] expected, string where);
    logic [31:0] value;
    read_mark_status(value);
    if (value !== expected) fail($sformatf("%s: MARK_STATUS 0x%08h, expected 0x%08h", where, value, expected));
  endtask

  task automatic expect_not_standby(string where);
    logic [31:0] value;
    read_mark_status(value);
    if (value[3] !== 1'b0) fail($sformatf("%s: MARK_STATUS 0x%08h shows standby", where, value));
  endtask

  // poll until standby reads 1, then expect an idle block; returns the reads that showed 0
  int zero_reads;

  task automatic wait_standby(int limit_ns, string where);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    zero_reads = 0;
    forever begin
      read_mark_status(value);
      if (value[3] === 1'b1) break;
      zero_reads++;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no standby after %0d ns (MARK_STATUS 0x%08h)", where, limit_ns, value));
        return;
      end
    end
    if (value !== STANDBY) fail($sformatf("%s: MARK_STATUS 0x%08h at standby", where, value));
  endtask

  // a MARK_STATUS read raised at a chosen time
  task automatic raised_status_read(output logic [31:0] value);
    bit acknowledged;
    u_reg.raise(1'b0, 16'(GLOBAL | MARK_STATUS), 32'h0);
    u_reg.finish_raised(value, acknowledged);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(int n, int words);
    repeat (words) @(posedge adc_clk[n]);
  endtask

  task automatic wait_lane_status(int n, int bit_index, bit value, string where);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      lane_read(n, STATUS, status);
      if (status[bit_index] === value && (bit_index != 0 || !status[3])) break;
      if ($realtime - start > 4000) begin
        fail($sformatf("%s: lane %0d STATUS 0x%08h, bit %0d not %0b", where, n, status, bit_index, value));
        break;
      end
    end
  endtask

  task automatic wait_armed(int n, string where);
    wait_lane_status(n, 0, 1'b1, where);
  endtask

  task automatic wait_idle(int n, string where);
    wait_lane_status(n, 2, 1'b1, where);
  endtask

  // a clock-like signal whose every edge breaks a zero TIE limit, so that each edge is a mark
  task automatic prepare_lane(int n, int tie_limit_value);
    u_adc.set_mid(n);
    u_adc.unit_samples[n] = 3.99;
    u_adc.ramp_samples[n] = 1.6;
    u_adc.jitter_samples[n] = 0.08;
    u_adc.short_every[n] = 0;
    u_adc.pattern[n] = u_adc.PATTERN_CLOCK;
    lane_write(n, UNIT_INTERVAL, int'(3.994 * 65536.0));
    lane_write(n, TIE_LIMIT, tie_limit_value);
  endtask

  // a short marked run, drained: the marks end in the active list or on their way to the stream
  task automatic marked_run(int n, int words, string where);
    lane_write(n, CTRL, 32'h1);
    wait_armed(n, where);
    wait_words(n, 16);
    u_adc.start_wave(n);
    wait_words(n, words);
    u_adc.set_mid(n);
    wait_words(n, 8);
    lane_write(n, CTRL, 32'h0);
    wait_idle(n, where);
  endtask

  task automatic strobe_now();
    timebase_start = 1'b1;
    timebase_epoch = 48'($urandom);
    @(posedge core_clk);
    #0.2;
    timebase_start = 1'b0;
  endtask

  task automatic adc_reset_pulse(int n);
    adc_rst_n[n] = 1'b0;
    #(RESET_NS);
    adc_rst_n[n] = 1'b1;
  endtask

  // Strobes and reset pulses that run beside a read are separate processes, started by an
  // event, since the simulator's coverage build loses the join state of a fork in a long
  // initial block.
  event strobe_request;
  event memory_reset_request;
  event adc_reset_request;
  int strobe_delay;
  int adc_reset_lane;
  bit strobe_busy = 0;

  always @(strobe_request) begin
    if (strobe_delay > 0) begin
      wait_core(strobe_delay);
      #0.2;
    end
    strobe_now();
    strobe_busy = 0;
  end

  always @(memory_reset_request) begin
    mem_rst_n = 1'b0;
    #(RESET_NS);
    mem_rst_n = 1'b1;
  end

  always @(adc_reset_request) begin
    adc_reset_pulse(adc_reset_lane);
  end

`ifdef STANDBY_PROBES
  // Each MARK_STATUS read is classified by the terms in the cycle in which the port samples
  // them: in the cycle after the last term fell, while the enable's register holds the branch
  // open, it must read 1; in the last cycle with a term high it must read 0.
  logic terms_now = 1'b0;
  logic terms_before = 1'b0;
  bit sample_pending = 0;
  bit sample_last_high = 0;
  int sample_class = 0;
  int hold_reads = 0;
  int last_high_reads = 0;
  int probe_reads = 0;
  int rearm_reads = 0;
  int probe_class [$];
  bit probe_rearm [$];

  // lanes idle with the arm bit set, in the cycle before a clear
  logic [7:0] rearm_idle;

  assign rearm_idle = {dut.u_lane7.u_control.status_idle & dut.u_lane7.u_control.arm,
                       dut.u_lane6.u_control.status_idle & dut.u_lane6.u_control.arm,
                       dut.u_lane5.u_control.status_idle & dut.u_lane5.u_control.arm,
                       dut.u_lane4.u_control.status_idle & dut.u_lane4.u_control.arm,
                       dut.u_lane3.u_control.status_idle & dut.u_lane3.u_control.arm,
                       dut.u_lane2.u_control.status_idle & dut.u_lane2.u_control.arm,
                       dut.u_lane1.u_control.status_idle & dut.u_lane1.u_control.arm,
                       dut.u_lane0.u_control.status_idle & dut.u_lane0.u_control.arm};

  // an arm seen while idle starts the clear at the next edge, so no lane stays idle and
  // armed for two cycles, which would hold its memory gates and the branch open
  logic [7:0] rearm_idle_before = 8'h00;
  always @(posedge core_clk) begin
    #(core_period - 0.1);
    if ((rearm_idle & rearm_idle_before) !== 8'h00) begin
      fail($sformatf("lanes 0x%02h idle with the arm bit set for two cycles", rearm_idle & rearm_idle_before));
    end
    rearm_idle_before = rearm_idle;
  end

  localparam int CLASS_QUIET = 0;
  localparam int CLASS_HOLD = 1;
  localparam int CLASS_HIGH = 2;
  localparam int CLASS_LAST_HIGH = 3;

  // sampled just before the edge that ends the cycle, after every input of the cycle
  always @(posedge core_clk) begin
    #(core_period - 0.1);
    terms_before = terms_now;
    terms_now = dut.core_reset | dut.timebase_active | dut.merger_wake | (|dut.pt_clk_en) | (|dut.ring_clk_en);

    // a term high in the sample cycle: was it the last one?
    if (sample_pending) begin
      sample_pending = 0;
      probe_class.push_back((terms_now === 1'b0) ? CLASS_LAST_HIGH : CLASS_HIGH);
    end
    if (dut.u_register_port.state == dut.u_register_port.GLOBAL && dut.u_register_port.cfg_write === 1'b0
        && dut.u_register_port.cfg_addr == 12'(MARK_STATUS)) begin
      probe_reads++;
      probe_rearm.push_back(rearm_idle != 8'h00);
      if (terms_now === 1'b1) begin
        sample_pending = 1;
      end else if (terms_before === 1'b1) begin
        if (dut.u_branch_enable.wake_q !== 1'b1 || dut.branch_enable !== 1'b1) begin
          fail("hold cycle without the enable's register holding the branch");
        end
        probe_class.push_back(CLASS_HOLD);
      end else begin
        probe_class.push_back(CLASS_QUIET);
      end
    end
  end

  // the read data of the classified read, in order of the reads
  task automatic probe_check(logic [31:0] value, string where);
    int class_seen;
    while (probe_class.size() == 0) @(posedge core_clk);
    class_seen = probe_class.pop_front();
    if (probe_rearm.pop_front()) begin
      rearm_reads++;
      if (value[3] !== 1'b0) begin
        fail($sformatf("%s: read 0x%08h sampled in the idle cycle between the drain and the clear of a re-armed lane",
                       where, value));
      end
    end
    case (class_seen)
      CLASS_HOLD: begin
        hold_reads++;
        if (value[3] !== 1'b1) fail($sformatf("%s: read 0x%08h sampled in the hold cycle", where, value));
      end
      CLASS_LAST_HIGH: begin
        last_high_reads++;
        if (value[3] !== 1'b0) fail($sformatf("%s: read 0x%08h sampled in the last cycle of a term", where, value));
      end
      CLASS_HIGH: begin
        if (value[3] !== 1'b0) fail($sformatf("%s: read 0x%08h sampled with a term high", where, value));
      end
      default: begin
        if (value[3] !== 1'b1) fail($sformatf("%s: read 0x%08h sampled with every term low", where, value));
      end
    endcase
  endtask

  function automatic void probe_clear();
    probe_class.delete();
    probe_rearm.delete();
  endfunction
`endif

  // tests

  task automatic test_idle_after_reset();
    logic [31:0] value;
    test_name = "idle after reset";
    expect_mark_status(STANDBY, "after every reset");
    global_read(ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID 0x%08h, expected 0x%08h", value, ID_VALUE));
    note($sformatf("ID 0x%08h", value));
  endtask

  // arming, armed, draining, drained with its marks on the stream
  task automatic test_arming();
    int n;
    int beats;
    logic [31:0] value;
    n = 1;
    test_name = "arming";
    global_write(MARK_CTRL, 16);
    prepare_lane(n, 0);
    beats = u_stream.beats[n].size();
    lane_write(n, CTRL, 32'h1);
    expect_mark_status(32'h0, "first read after the arming write");
    wait_armed(n, test_name);
    expect_mark_status(32'h0, "armed, flat input");
    wait_words(n, 16);
    u_adc.start_wave(n);
    wait_words(n, 30);
    expect_not_standby("armed with marks");
    u_adc.set_mid(n);
    wait_words(n, 4);
    lane_write(n, CTRL, 32'h0);
    expect_not_standby("first read after the disarm");
    wait_standby(4000, "drain");
    lane_read(n, STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("standby with lane %0d STATUS 0x%08h", n, value));
    if (u_stream.beats[n].size() == beats) fail("standby before any mark reached the stream");
    note($sformatf("%0d marks on the stream, %0d reads before standby", u_stream.beats[n].size() - beats,
                   zero_reads));
    if (zero_reads == 0) fail("the drain never read 0");
  endtask

  // reads started a swept number of cycles after the disarm's acknowledge, around the drain's end
  task automatic test_drain_sweep();
    int n;
    int latency;
    int zeros;
    int ones;
    logic [31:0] value;
    longint acknowledge;
    n = 2;
    test_name = "drain sweep";
    prepare_lane(n, 'h3FFFF);

    // the drain's length in core cycles, from back-to-back reads
    lane_write(n, CTRL, 32'h1);
    wait_armed(n, test_name);
    lane_write(n, CTRL, 32'h0);
    acknowledge = core_cycles;
    wait_standby(3000, "drain length");
    latency = int'(core_cycles - acknowledge);
    note($sformatf("standby read %0d cycles after the disarm, after %0d reads of 0", latency, zero_reads));

    zeros = 0;
    ones = 0;
    for (int delay = 0; delay < latency + 4 && errors == 0; delay++) begin
      lane_write(n, CTRL, 32'h1);
      wait_armed(n, test_name);
      lane_write(n, CTRL, 32'h0);
      wait_core(delay);
      #0.3;
`ifdef STANDBY_PROBES
      probe_clear();
`endif
      raised_status_read(value);
`ifdef STANDBY_PROBES
      probe_check(value, $sformatf("read %0d cycles after the disarm", delay));
`endif
      if (value[3] === 1'b1) ones++;
      else zeros++;
      if ((value & ~STANDBY) !== 32'h0) fail($sformatf("read %0d cycles after the disarm gave 0x%08h", delay, value));
      wait_standby(3000, $sformatf("after the read %0d cycles after the disarm", delay));
    end
    note($sformatf("%0d reads of 0 and %0d of 1 over the sweep", zeros, ones));
    if (zeros == 0 || ones == 0) fail("the sweep did not cross the drain's end");
  endtask

  // reads swept across the idle cycle between the drain and the clear of a lane armed again
  // while it drains: every read must show the lane awake
  task automatic test_rearm_sweep();
    int n;
    int reads;
    int ones;
    int first_read;
    real adc_period;
    real period;
    realtime core_edge;
    realtime adc_edge;
    realtime restart;
    longint start;
    logic [31:0] unused;
    logic [31:0] value;
    bit acknowledged;
`ifdef STANDBY_PROBES
    int hits;
`endif
    n = 7;
    test_name = "re-arm sweep";
`ifdef STANDBY_PROBES
    hits = rearm_reads;
`endif
    prepare_lane(n, 'h3FFFF);
    adc_period = u_adc.period_ns[n];
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge core_clk);
    period = $realtime - core_edge;

    reads = 0;
    ones = 0;
    first_read = REARM_HOLD - 2;
    lane_write(n, CTRL, 32'h1);
    for (int delay = 0; delay < REARM_READS && errors == 0; delay++) begin
      wait_armed(n, test_name);

      // the ADC clock is held low from its next falling edge to outlast both writes, and restarts
      // at a fixed phase to the core clock, so every pass reaches the idle cycle at the same count
      // and the read start steps through it one cycle a pass. A restart 0.6 ns after a core edge
      // keeps its next six edges at least 55 ps from any core edge.
      @(posedge adc_clk[n]);
      adc_edge = $realtime;
      @(posedge core_clk);
      restart = $realtime + REARM_HOLD * period + 0.6;
      u_adc.period_ns[n] = 2.0 * (restart - adc_edge - adc_period / 2.0);
      #0.2;
      start = core_cycles;

      // disarm, then arm again while the drain waits for the ADC side
      u_reg.raise(1'b1, 16'((n << 12) | CTRL), 32'h0);
      u_reg.finish_raised(unused, acknowledged);
      u_adc.period_ns[n] = adc_period;
      u_reg.raise(1'b1, 16'((n << 12) | CTRL), 32'h1);
      u_reg.finish_raised(unused, acknowledged);
      if (core_cycles - start >= first_read + delay) begin
        fail($sformatf("the arming write ended %0d cycles after the disarm", core_cycles - start));
      end
      while (core_cycles - start < first_read + delay) begin
        @(posedge core_clk);
        #0.2;
      end
`ifdef STANDBY_PROBES
      probe_clear();
`endif
      raised_status_read(value);
`ifdef STANDBY_PROBES
      probe_check(value, $sformatf("read raised %0d cycles after the disarm", first_read + delay));
`endif
      reads++;
      if (value[3] === 1'b1) begin
        ones++;
        fail($sformatf("read raised %0d cycles after the disarm: MARK_STATUS 0x%08h shows standby with the lane re-armed",
                       first_read + delay, value));
      end else if (value !== 32'h0) begin
        fail($sformatf("read raised %0d cycles after the disarm gave 0x%08h", first_read + delay, value));
      end
    end
    note($sformatf("%0d reads raised %0d to %0d cycles after the disarm, %0d of them standby", reads, first_read,
                   first_read + reads - 1, ones));
`ifdef STANDBY_PROBES
    note($sformatf("%0d of them sampled in the idle cycle between the drain and the clear", rearm_reads - hits));
`endif

    lane_write(n, CTRL, 32'h0);
    wait_standby(3000, "after the re-arm sweep");
  endtask

  // a disarm and a new arming write inside the clear: the clear finishes and the lane runs,
  // as the arm bit reads 1 at its end
  task automatic test_clear_rewrite();
    int n;
    logic [31:0] value;
    n = 6;
    test_name = "rewrite in clear";
    prepare_lane(n, 'h3FFFF);
    lane_write(n, CTRL, 32'h1);
    lane_write(n, CTRL, 32'h0);
    lane_write(n, CTRL, 32'h1);
    lane_read(n, STATUS, value);
    if (value[3:0] !== 4'b1001) fail($sformatf("STATUS 0x%08h after both writes, expected armed and still clearing", value));
    wait_armed(n, test_name);
    repeat (200) @(posedge core_clk);
    lane_read(n, STATUS, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("STATUS 0x%08h after the clear, expected armed", value));
    expect_mark_status(32'h0, "armed after the clear");
    lane_write(n, CTRL, 32'h0);
    wait_standby(3000, "after the rewrite in the clear");
  endtask

  // a read raised at a swept distance from a start strobe: 0 when it samples the strobe's
  // cycle or the two after it, 1 otherwise
  task automatic test_timebase();
    int first_zero;
    int last_zero;
    int zeros;
    logic [31:0] value;
    test_name = "timebase";
    first_zero = 100;
    last_zero = -100;
    zeros = 0;
    for (int distance = -6; distance <= 8 && (distance == -6 || errors == 0); distance++) begin
      wait_standby(2000, "before the strobe");
      wait_core(30);
`ifdef STANDBY_PROBES
      probe_clear();
`endif
      @(posedge core_clk);
      #0.2;
      strobe_delay = distance;
      strobe_busy = 1;
      -> strobe_request;
      if (distance < 0) wait_core(-distance);
      #0.1;
      raised_status_read(value);
      wait (strobe_busy == 0);
`ifdef STANDBY_PROBES
      probe_check(value, $sformatf("strobe %0d cycles after the request", distance));
`endif
      if ((value & ~STANDBY) !== 32'h0) fail($sformatf("strobe at distance %0d: read 0x%08h", distance, value));
      if (value[3] === 1'b0) begin
        zeros++;
        if (distance < first_zero) first_zero = distance;
        if (distance > last_zero) last_zero = distance;
      end
    end
    note($sformatf("reads of 0 for strobes %0d to %0d cycles after the request", first_zero, last_zero));

    // The window is three cycles in the port's sample, and four in the request's start,
    // because a strobe that opens the branch first lets the port take the request a cycle early.
    if (zeros < 3 || zeros > 4 || last_zero - first_zero + 1 != zeros) begin
      fail($sformatf("%0d reads of 0, strobes %0d to %0d cycles after the request", zeros, first_zero, last_zero));
    end
    wait_standby(2000, "after the strobes");
  endtask

  // a partly filled list with timeout 0 stays, and the branch with it
  task automatic test_timeout_zero();
    int n;
    int packets;
    logic [31:0] first;
    logic [31:0] value;
    n = 3;
    test_name = "timeout 0";
    global_write(MARK_CTRL, 0);
    prepare_lane(n, 0);
    packets = u_stream.packet_count;
    marked_run(n, 12, test_name);
    read_mark_status(first);
    if (first[3] !== 1'b0 || first[15:8] == 8'd0 || first[2:0] !== 3'b000) begin
      fail($sformatf("MARK_STATUS 0x%08h with a partly filled list", first));
    end
    wait_core(800);
    read_mark_status(value);
    if (value !== first) fail($sformatf("MARK_STATUS 0x%08h after 800 cycles, was 0x%08h", value, first));
    if (u_stream.packet_count != packets) fail("a list was sent with timeout 0");
    global_write(MARK_CTRL, 8);
    wait_standby(3000, "after the timeout was set");
    if (u_stream.packet_count != packets + 1) fail($sformatf("%0d packets after the timeout was set",
                                                             u_stream.packet_count - packets));
    note($sformatf("fill %0d held with timeout 0", first[15:8]));
  endtask

  // a list held by the stream side with mark_tready low, then released or dropped by a memory reset
  task automatic hold_list(int n, string where);
    logic [31:0] value;
    realtime start;
    prepare_lane(n, 0);
    u_stream.ready_mode = u_stream.READY_LOW;
    global_write(MARK_CTRL, 8);
    marked_run(n, 12, where);
    start = $realtime;
    forever begin
      read_mark_status(value);
      if (value[1:0] != 2'b00) break;
      if ($realtime - start > 3000) begin
        fail($sformatf("%s: no list with the stream (MARK_STATUS 0x%08h)", where, value));
        break;
      end
    end
    if (value[3] !== 1'b0 || value[15:8] !== 8'd0) fail($sformatf("%s: MARK_STATUS 0x%08h, a list held", where, value));
    wait_core(800);
    read_mark_status(value);
    if (value[3] !== 1'b0 || value[1:0] == 2'b00) fail($sformatf("%s: MARK_STATUS 0x%08h after 800 cycles held", where,
                                                              value));
  endtask

  task automatic test_held_stream();
    int packets;
    test_name = "held stream";
    hold_list(4, test_name);
    packets = u_stream.packet_count;
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    wait_standby(3000, "after the stream took the list");
    if (u_stream.packet_count != packets + 1) fail("standby before the list's last beat");
  endtask

  task automatic test_memory_reset();
    logic [31:0] value;
    logic [31:0] dropped;
    test_name = "memory reset";

    // idle block: unchanged
    -> memory_reset_request;
    #(RESET_NS / 2.0);
    expect_mark_status(STANDBY, "in a memory reset of an idle block");
    wait (mem_rst_n === 1'b1);
    raised_status_read(value);
    if (value !== STANDBY) fail($sformatf("first read after a memory reset of an idle block 0x%08h", value));

    // a list with the stream side: the reset steps over it, and the core takes the return
    hold_list(4, "memory reset with a list held");
    global_read(LISTS_DROPPED, dropped);
    mem_rst_n = 1'b0;
    #(RESET_NS);
    mem_rst_n = 1'b1;
    raised_status_read(value);
    if (value !== STANDBY) fail($sformatf("first read after a memory reset with a list held 0x%08h", value));
    global_read(LISTS_DROPPED, value);
    if (value !== dropped + 1) fail($sformatf("LISTS_DROPPED %0d after the reset, was %0d", value, dropped));
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    wait_core(200);
    expect_mark_status(STANDBY, "after the memory reset with a list held");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    test_name = "core reset";
    for (int armed = 0; armed < 2; armed++) begin
      string where;
      where = armed ? "core reset of an armed lane" : "core reset of an idle block";
      if (armed) begin
        prepare_lane(6, 'h3FFFF);
        lane_write(6, CTRL, 32'h1);
        wait_armed(6, where);
        expect_not_standby($sformatf("%s, before", where));
      end else begin
        expect_mark_status(STANDBY, $sformatf("%s, before", where));
      end
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;

      // the merger waits for the stream side's discard: stalled, no standby
      raised_status_read(value);
      if (value !== 32'h0000_0004) fail($sformatf("%s: first read 0x%08h, expected 0x00000004", where, value));
      wait_standby(2000, where);
      lane_read(6, STATUS, value);
      if (value !== 32'h4) fail($sformatf("%s: lane STATUS 0x%08h at standby", where, value));
    end
  endtask

  task automatic test_adc_reset();
    int n;
    n = 5;
    test_name = "ADC reset";
    for (int armed = 0; armed < 2; armed++) begin
      string where;
      where = armed ? "ADC reset of an armed lane" : "ADC reset of an idle lane";
      if (armed) begin
        prepare_lane(n, 'h3FFFF);
        lane_write(n, CTRL, 32'h1);
        wait_armed(n, where);
      end
      adc_reset_lane = n;
      -> adc_reset_request;
      #(RESET_NS / 2.0);
      if (armed) expect_not_standby($sformatf("%s, in the reset", where));
      else expect_mark_status(STANDBY, $sformatf("%s, in the reset", where));
      wait (adc_rst_n[n] === 1'b1);
      if (armed) begin
        expect_not_standby($sformatf("%s, after the reset", where));
        lane_write(n, CTRL, 32'h0);
        wait_standby(3000, $sformatf("%s, disarmed", where));
      end else begin
        expect_mark_status(STANDBY, $sformatf("%s, after the reset", where));
      end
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
    wait_core(24);

    test_idle_after_reset();
    test_arming();
    test_drain_sweep();
    test_timebase();
    test_rearm_sweep();
    test_clear_rewrite();
    test_timeout_zero();
    test_held_stream();
    test_memory_reset();
    test_core_reset();
    test_adc_reset();
    test_idle_after_reset();

    test_name = "end";
`ifdef STANDBY_PROBES
    note($sformatf("%0d reads probed, %0d in the hold cycle, %0d in a term's last cycle, %0d in a re-arm's idle cycle",
                   probe_reads, hold_reads, last_high_reads, rearm_reads));
    if (hold_reads == 0) fail("no read was sampled in the hold cycle");
    if (last_high_reads == 0) fail("no read was sampled in a term's last cycle");
    if (rearm_reads == 0) fail("no read was sampled in the idle cycle between a drain and the clear of a re-armed lane");
`endif
    errors += u_reg.errors + u_stream.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
