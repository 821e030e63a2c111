module tie_reset_x_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real CORE_PERIOD = 1.111;
  localparam real MEM_PERIOD = 2.0;
  localparam real ADC_PERIOD = 2.56;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 64.0;
  localparam real WATCH_LENGTH = 600.0;
  localparam real SAMPLE_STEP = 0.037;
  localparam real ACCESS_TIMEOUT = 200.0;
  localparam int LANE_SIGNALS = 12;
  localparam int TOP_SIGNALS = 13;
  localparam int WATCH_COUNT = TOP_SIGNALS + 8 * LANE_SIGNALS;
  localparam int CORE_DOMAIN = 0;
  localparam int MEM_DOMAIN = 1;
  localparam int ADC_DOMAIN = 2;

  logic        core_clk = 1'b0;
  logic        mem_clk = 1'b0;
  logic [7:0]  adc_clk = 8'h00;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        mem_rst_n;
  logic [7:0]  adc_rst_n;
  logic [95:0] adc_word = {8{12'h800}};
  logic        timebase_start = 1'b0;
  logic [47:0] timebase_epoch = 48'h0;
  logic [63:0] mark_tdata;
  logic        mark_tvalid;
  logic        mark_tlast;
  logic        mark_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h0000_0000;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  logic [3:0]  scan_out;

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
    .adc_data0      (adc_word),
    .adc_data1      (adc_word),
    .adc_data2      (adc_word),
    .adc_data3      (adc_word),
    .adc_data4      (adc_word),
    .adc_data5      (adc_word),
    .adc_data6      (adc_word),
    .adc_data7      (adc_word),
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

  // clocks at their periods, each ADC clock at its own phase
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.31;
    forever #(MEM_PERIOD / 2.0) mem_clk = !mem_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_adc_clock
    initial begin
      #(0.17 + 0.29 * lane);
      forever #(ADC_PERIOD / 2.0) adc_clk[lane] = !adc_clk[lane];
    end
  end

  // watched control signals, with the domain that resets each one
  logic [WATCH_COUNT-1:0] watch;
  string                  watch_name [WATCH_COUNT];
  int                     watch_domain [WATCH_COUNT];
  int                     watch_lane [WATCH_COUNT];

  assign watch[0] = mark_tvalid;
  assign watch[1] = mark_tlast;
  assign watch[2] = reg_ack;
  assign watch[3] = dut.list_a_write_enable;
  assign watch[4] = dut.list_b_write_enable;
  assign watch[5] = dut.list_a_read_enable;
  assign watch[6] = dut.list_b_read_enable;
  assign watch[7] = dut.list_a_wen;
  assign watch[8] = dut.list_b_wen;
  assign watch[9] = dut.list_a_ren;
  assign watch[10] = dut.list_b_ren;
  assign watch[11] = dut.merger_enable;
  assign watch[12] = dut.stream_enable;

  `define TIE_LANE_WATCH(n) \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 0] = dut.u_lane``n.mark_valid; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 1] = dut.u_lane``n.mark_active; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 2] = dut.u_lane``n.cfg_ack; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 3] = dut.u_lane``n.pt_wen; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 4] = dut.u_lane``n.pt_ren; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 5] = dut.u_lane``n.ring_wen; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 6] = dut.u_lane``n.ring_ren; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 7] = dut.u_lane``n.pt_clk_en; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 8] = dut.u_lane``n.ring_clk_en; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 9] = dut.u_lane``n.core_gate_enable; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 10] = dut.u_lane``n.mark_ready; \
    assign watch[TOP_SIGNALS + LANE_SIGNALS * n + 11] = dut.u_lane``n.adc_gate_enable;

  `TIE_LANE_WATCH(0)
  `TIE_LANE_WATCH(1)
  `TIE_LANE_WATCH(2)
  `TIE_LANE_WATCH(3)
  `TIE_LANE_WATCH(4)
  `TIE_LANE_WATCH(5)
  `TIE_LANE_WATCH(6)
  `TIE_LANE_WATCH(7)

  `undef TIE_LANE_WATCH

  initial begin
    string top_names [TOP_SIGNALS];
    int top_domains [TOP_SIGNALS];
    string lane_names [LANE_SIGNALS];
    top_names = '{"mark_tvalid", "mark_tlast", "reg_ack", "list_a_write_enable", "list_b_write_enable",
                  "list_a_read_enable", "list_b_read_enable", "list_a_wen", "list_b_wen", "list_a_ren",
                  "list_b_ren", "merger_enable", "stream_enable"};
    top_domains = '{MEM_DOMAIN, MEM_DOMAIN, CORE_DOMAIN, CORE_DOMAIN, CORE_DOMAIN, MEM_DOMAIN, MEM_DOMAIN,
                    CORE_DOMAIN, CORE_DOMAIN, MEM_DOMAIN, MEM_DOMAIN, CORE_DOMAIN, MEM_DOMAIN};
    lane_names = '{"mark_valid", "mark_active", "cfg_ack", "pt_wen", "pt_ren", "ring_wen", "ring_ren",
                   "pt_clk_en", "ring_clk_en", "core_gate_enable", "mark_ready", "adc_gate_enable"};
    for (int index = 0; index < TOP_SIGNALS; index++) begin
      watch_name[index] = top_names[index];
      watch_domain[index] = top_domains[index];
      watch_lane[index] = -1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int signal = 0; signal < LANE_SIGNALS; signal++) begin
        watch_name[TOP_SIGNALS + LANE_SIGNALS * lane + signal] = $sformatf("u_lane%0d.%s", lane, lane_names[signal]);
        watch_domain[TOP_SIGNALS + LANE_SIGNALS * lane + signal] = (signal == LANE_SIGNALS - 1) ? ADC_DOMAIN : CORE_DOMAIN;
        watch_lane[TOP_SIGNALS + LANE_SIGNALS * lane + signal] = lane;
      end
    end
  end

  // release times: together, or one domain after another in either direction
  string release_order;
  realtime core_release;
  realtime mem_release;
  realtime adc_release [8];
  realtime core_hold_end;
  realtime mem_hold_end;
  realtime adc_hold_end [8];
  realtime last_hold_end;
  realtime watch_end;

  initial begin
    real adc_offset [8];
    real mem_offset;
    real core_offset;
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "together";
    end
    adc_offset = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    mem_offset = 0.0;
    core_offset = 0.0;
    case (release_order)
      "together": begin
      end
      "staggered": begin
        mem_offset = 3.3;
        adc_offset = '{16.9, 29.5, 7.1, 41.3, 11.7, 35.8, 22.4, 47.6};
      end
      "reverse": begin
        core_offset = 41.9;
        mem_offset = 30.7;
        adc_offset = '{0.0, 13.4, 4.6, 24.1, 36.2, 8.3, 19.9, 2.2};
      end
      default: begin
        $fatal(1, "unknown release order %s", release_order);
      end
    endcase
    core_release = RESET_START + RESET_LENGTH + core_offset;
    mem_release = RESET_START + RESET_LENGTH + mem_offset;

    // a domain's hold ends two synchronizer edges, eight cycles and one cycle of margin after release
    core_hold_end = core_release + 11 * CORE_PERIOD;
    mem_hold_end = mem_release + 11 * MEM_PERIOD;
    last_hold_end = (core_hold_end > mem_hold_end) ? core_hold_end : mem_hold_end;
    for (int lane = 0; lane < 8; lane++) begin
      adc_release[lane] = RESET_START + RESET_LENGTH + adc_offset[lane];
      adc_hold_end[lane] = adc_release[lane] + 12 * ADC_PERIOD;
      if (adc_hold_end[lane] > last_hold_end) last_hold_end = adc_hold_end[lane];
    end
    watch_end = last_hold_end + WATCH_LENGTH;
  end

  // every reset unknown at power-up, then low for exactly the minimum length
  initial begin
    core_rst_n = 1'bx;
    mem_rst_n = 1'bx;
    adc_rst_n = 8'hxx;
    #RESET_START;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    adc_rst_n = 8'h00;
  end

  initial begin
    #0;
    #(core_release);
    core_rst_n = 1'b1;
  end

  initial begin
    #0;
    #(mem_release);
    mem_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_adc_release
    initial begin
      #0;
      #(adc_release[lane]);
      adc_rst_n[lane] = 1'b1;
    end
  end

  // unknown checks
  int errors = 0;
  int unknown_count [WATCH_COUNT];
  realtime first_unknown [WATCH_COUNT];

  function automatic realtime hold_end_of(int index);
    case (watch_domain[index])
      CORE_DOMAIN: return core_hold_end;
      MEM_DOMAIN: return mem_hold_end;
      default: return adc_hold_end[watch_lane[index]];
    endcase
  endfunction

  function automatic void check_watch();
    if ($realtime > watch_end) return;
    for (int index = 0; index < WATCH_COUNT; index++) begin
      if ($isunknown(watch[index]) && $realtime >= hold_end_of(index)) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          errors++;
          $display("ERROR %0.3f ns: %s is %b after the reset hold (ended %0.3f ns)",
                   $realtime, watch_name[index], watch[index], hold_end_of(index));
        end
        unknown_count[index]++;
      end
    end
  endfunction

  always @(watch) check_watch();

  // the run starts from unknown state
  initial begin
    int unknown_at_start;
    #(RESET_START - 0.01);
    unknown_at_start = 0;
    for (int index = 0; index < WATCH_COUNT; index++) begin
      if ($isunknown(watch[index])) unknown_at_start++;
    end
    $display("%0.3f ns: %0d of %0d control signals unknown before reset", $realtime, unknown_at_start, WATCH_COUNT);
  end

  initial begin
    #0;
    forever begin
      #SAMPLE_STEP;
      check_watch();
    end
  end

  // the ports that take transfers stay low while their domain is in reset
  task automatic check_low_in_reset();
    #(RESET_START + 10.0);
    while ($realtime < RESET_START + RESET_LENGTH) begin
      if (reg_ack !== 1'b0 || mark_tvalid !== 1'b0 || dut.mark_valid !== 8'h00) begin
        errors++;
        $display("ERROR %0.3f ns: in reset reg_ack=%b mark_tvalid=%b mark_valid=%b",
                 $realtime, reg_ack, mark_tvalid, dut.mark_valid);
        return;
      end
      #SAMPLE_STEP;
    end
  endtask

  initial check_low_in_reset();

  // four-phase register read with a time limit
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    realtime start;
    data = 'x;
    reg_write = 1'b0;
    reg_addr = address;
    #0.3;
    reg_req = 1'b1;
    start = $realtime;
    while (reg_ack !== 1'b1 && $realtime - start < ACCESS_TIMEOUT) #0.1;
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR %0.3f ns: no acknowledge for a read of 0x%04h (reg_ack=%b)", $realtime, address, reg_ack);
      reg_req = 1'b0;
      return;
    end
    #0.05;
    data = reg_rdata;
    reg_req = 1'b0;
    start = $realtime;
    while (reg_ack !== 1'b0 && $realtime - start < ACCESS_TIMEOUT) #0.1;
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("ERROR %0.3f ns: acknowledge of 0x%04h stays %b after the request fell", $realtime, address, reg_ack);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expected_id;
    expected_id = {16'h0002, 8'h00, 8'(tie_pkg::FRAC_BITS)};
    #0;
    #(last_hold_end + 20.0);

    // global ID
    register_read(16'h8000, data);
    $display("%0.3f ns: ID = 0x%08h", $realtime, data);
    if ($isunknown(data) || data !== expected_id) begin
      errors++;
      $display("ERROR: ID read 0x%08h, expected 0x%08h", data, expected_id);
    end

    // STATUS of every lane: idle, not armed, draining or clearing
    for (int lane = 0; lane < 8; lane++) begin
      register_read(16'(lane << 12) | 16'h004, data);
      $display("%0.3f ns: lane %0d STATUS = 0x%08h", $realtime, lane, data);
      if ($isunknown(data) || data[3:0] !== 4'b0100) begin
        errors++;
        $display("ERROR: lane %0d STATUS 0x%08h is unknown or not idle", lane, data);
      end
    end

    #(watch_end - $realtime + 1.0);
    $display("release %s: core %0.3f ns, mem %0.3f ns, last hold end %0.3f ns, watched until %0.3f ns",
             release_order, core_release, mem_release, last_hold_end, watch_end);
    for (int index = 0; index < WATCH_COUNT; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown: %s from %0.3f ns, %0d samples", watch_name[index], first_unknown[index],
                 unknown_count[index]);
      end
    end
    if (errors != 0) begin
      $display("FAIL reset unknown check (%s release): %0d errors", release_order, errors);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("PASS reset unknown check (%s release): %0d control signals known after reset",
             release_order, WATCH_COUNT);
    $finish;
  end

endmodule
