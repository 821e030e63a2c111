`timescale 1ns/1ps

module tie_lane_tb;
  import tie_pkg::*;

  localparam real ADC_PERIOD_NS = 2.56;
  localparam logic [11:0] LEVEL_LOW = 12'h400;
  localparam logic [11:0] LEVEL_HIGH = 12'hC00;

  // words of the burst runs: A has four crossings, B none. The second run leaves words waiting in
  // the input FIFO when the last A pair arrives, so a word must wait while the one before it takes
  // its second detection cycle.
  localparam string BURSTS = "AAAAAAAABABABABABABABABABBBBBBBBAAAAAAAABBAABBBBBBBBBBBBBBBBBBBBB";

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] UNIT_INTERVAL = 12'h00C;
  localparam logic [11:0] LOOP_GAIN = 12'h010;
  localparam logic [11:0] TIE_LIMIT = 12'h014;
  localparam logic [11:0] DDJ_LIMIT = 12'h018;
  localparam logic [11:0] TIE_SCALE = 12'h01C;
  localparam logic [11:0] RING_CTRL = 12'h020;
  localparam logic [11:0] EDGE_COUNT = 12'h040;
  localparam logic [11:0] LOST_WORDS = 12'h044;
  localparam logic [11:0] DROPPED_CROSSINGS = 12'h048;
  localparam logic [11:0] MARK_COUNT = 12'h04C;
  localparam logic [11:0] MARKS_DROPPED = 12'h050;
  localparam logic [11:0] TABLE_BASE = 12'h800;
  localparam logic [11:0] RING_BASE = 12'hC00;

  typedef enum int {
    PHASE_RESET,
    PHASE_IDLE,
    PHASE_ARMED,
    PHASE_DRAIN
  } phase_t;

  typedef enum int {
    WAVE_FLAT,
    WAVE_BITS,
    WAVE_BURSTS,
    WAVE_SQUARE
  } wave_t;

  real         core_period_ns;
  string       test_name;
  int          errors;

  logic        core_clk;
  logic        core_rst_n;
  logic        adc_clk;
  logic        adc_rst_n;
  logic [95:0] adc_data;
  logic        pt_clk_en;
  logic        pt_ren;
  logic [6:0]  pt_raddr;
  logic [63:0] pt_rdata;
  logic        pt_wen;
  logic [6:0]  pt_waddr;
  logic [63:0] pt_wdata;
  logic        ring_clk_en;
  logic        ring_ren;
  logic [5:0]  ring_raddr;
  logic [63:0] ring_rdata;
  logic        ring_wen;
  logic [5:0]  ring_waddr;
  logic [63:0] ring_wdata;
  logic        mark_valid;
  logic        mark_ready;
  logic [60:0] mark_data;
  logic        mark_active;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        timebase_start;
  logic [47:0] timebase_epoch;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        pt_gclk;
  logic        ring_gclk;

  tie_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_data       (adc_data),
    .pt_clk_en      (pt_clk_en),
    .pt_ren         (pt_ren),
    .pt_raddr       (pt_raddr),
    .pt_rdata       (pt_rdata),
    .pt_wen         (pt_wen),
    .pt_waddr       (pt_waddr),
    .pt_wdata       (pt_wdata),
    .ring_clk_en    (ring_clk_en),
    .ring_ren       (ring_ren),
    .ring_raddr     (ring_raddr),
    .ring_rdata     (ring_rdata),
    .ring_wen       (ring_wen),
    .ring_waddr     (ring_waddr),
    .ring_wdata     (ring_wdata),
    .mark_valid     (mark_valid),
    .mark_ready     (mark_ready),
    .mark_data      (mark_data),
    .mark_active    (mark_active),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .timebase_start (timebase_start),
    .timebase_epoch (timebase_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // pattern table and edge ring behind their gates, as in the top
  tie_clock_gate u_pattern_table_gate (
    .clk         (core_clk),
    .enable      (pt_clk_en),
    .test_enable (scan_en),
    .gclk        (pt_gclk)
  );

  fakeregfile_128x64 u_pattern_table (
    .rclk      (pt_gclk),
    .ren_in    (pt_ren),
    .raddr_in  (pt_raddr),
    .rdata_out (pt_rdata),
    .wclk      (pt_gclk),
    .wen_in    (pt_wen),
    .waddr_in  (pt_waddr),
    .wdata_in  (pt_wdata),
    .wmask_in  ({64{1'b1}})
  );

  tie_clock_gate u_edge_ring_gate (
    .clk         (core_clk),
    .enable      (ring_clk_en),
    .test_enable (scan_en),
    .gclk        (ring_gclk)
  );

  fakeregfile_64x64 u_edge_ring (
    .rclk      (ring_gclk),
    .ren_in    (ring_ren),
    .raddr_in  (ring_raddr),
    .rdata_out (ring_rdata),
    .wclk      (ring_gclk),
    .wen_in    (ring_wen),
    .waddr_in  (ring_waddr),
    .wdata_in  (ring_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // bench state shared by the drivers and the pin monitor
  int          cycle;
  phase_t      phase;
  int          reset_cycle;
  int          release_cycle;
  bit          hold_check;
  int          ack_count;
  logic [31:0] ack_data;
  int          ack_cycle;
  int          request_cycle;
  bit          request_open;
  bit          ack_last;

  bit          table_read_open;
  logic [6:0]  table_read_index;
  int          table_reads_issued;
  int          table_reads_served;
  bit          ring_read_open;
  logic [5:0]  ring_read_index;
  int          ring_reads_served;

  bit [2:0]    expect_valid;
  logic [6:0]  expect_address [3];
  bit [2:0]    expect_read;
  int          update_writes;

  bit          clearing;
  int          clear_next;
  bit          clear_done;
  bit          clear_write;
  int          ring_writes;
  int          ring_next;
  bit          ring_frozen;
  bit          check_spacing;
  bit          have_stamp;
  logic [33:0] last_stamp;
  int          burst_crossings;
  int          burst_gap [256];
  bit [255:0]  burst_phase;
  bit          expect_ts_valid;
  int          marks_taken;
  bit          mark_held;
  logic [60:0] mark_held_data;
  bit          marks_seen;

  wave_t       wave;
  logic [6:0]  prbs;
  bit          line_bit;
  int          samples_left;
  int          word_number;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, test_name, message);
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = !adc_clk;
    end
  end

  // ADC words, changing after the rising edge inside the valid window
  function automatic logic [11:0] next_sample();
    logic [11:0] value;
    bit          edge_sample;
    edge_sample = 1'b0;
    if (samples_left == 0) begin
      prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
      edge_sample = (prbs[0] != line_bit);
      line_bit = prbs[0];
      samples_left = 4;
    end
    samples_left--;
    value = line_bit ? LEVEL_HIGH : LEVEL_LOW;
    if (edge_sample) begin
      value = line_bit ? 12'($urandom_range(12'hA00, 12'hC00)) : 12'($urandom_range(12'h400, 12'h600));
    end
    return value;
  endfunction

  always @(posedge adc_clk) begin
    #0.5;
    for (int i = 0; i < 8; i++) begin
      case (wave)
        WAVE_FLAT: adc_data[12*i +: 12] = LEVEL_LOW;
        WAVE_BITS: adc_data[12*i +: 12] = next_sample();
        WAVE_SQUARE: adc_data[12*i +: 12] = (i < 4) ? LEVEL_HIGH : LEVEL_LOW;
        default: adc_data[12*i +: 12] = (BURSTS[word_number % BURSTS.len()] == "A" && i % 4 < 2) ? LEVEL_HIGH : LEVEL_LOW;
      endcase
    end
    word_number++;
  end

  // merger side
  always @(negedge core_clk) begin
    mark_ready = ($urandom_range(0, 3) != 0);
  end

  // pin monitor, sampling what the macros and the register side see on each rising edge
  always @(posedge core_clk) begin
    bit   in_reset;
    bit   in_hold;
    bit   write_matched;
    logic [33:0] stamp;

    cycle++;
    in_reset = (phase == PHASE_RESET) && (cycle >= reset_cycle + 2);
    in_hold = hold_check && (cycle > release_cycle) && (cycle <= release_cycle + 8);

    // reset and hold levels
    if ((phase == PHASE_RESET && cycle > reset_cycle) || in_hold) begin
      if (cfg_ack) begin
        fail("cfg_ack high during the reset or its hold");
      end
      if (mark_valid) begin
        fail("mark_valid high during the reset or its hold");
      end
    end
    if (in_reset || in_hold) begin
      if (pt_ren || pt_wen || ring_ren || ring_wen) begin
        fail("macro enable high during the reset or its hold");
      end
      if (!pt_clk_en || !ring_clk_en) begin
        fail("macro clock enable low while the reset is active");
      end
      if (mark_active) begin
        fail("mark_active high during the reset or its hold");
      end
    end

    // gates open for every macro access
    if ((pt_ren || pt_wen) && !pt_clk_en) begin
      fail("pattern table access with its clock gate closed");
    end
    if ((ring_ren || ring_wen) && !ring_clk_en) begin
      fail("edge ring access with its clock gate closed");
    end

    // responses, one cycle each and only to a request
    if (cfg_ack && ack_last) begin
      fail("cfg_ack high for two cycles");
    end
    ack_last = cfg_ack;
    if (cfg_ack && !hold_check && phase != PHASE_RESET) begin
      if (!request_open) begin
        fail("cfg_ack with no request");
      end
      request_open = 1'b0;
    end
    if (cfg_ack) begin
      ack_count++;
      ack_data = cfg_rdata;
      ack_cycle = cycle;
    end

    // CLEAR writes zero to entries 0 to 127 on consecutive cycles
    clear_write = 1'b0;
    if (clearing) begin
      if (pt_ren) begin
        fail("pt_ren during CLEAR");
      end
      if (ring_wen) begin
        fail("ring write before CLEAR has ended");
      end
      if (pt_wen) begin
        clear_write = 1'b1;
        if (pt_waddr != 7'(clear_next) || pt_wdata != 64'd0) begin
          fail($sformatf("CLEAR write %0d to entry %0d data %h", clear_next, pt_waddr, pt_wdata));
        end
        clear_next++;
        if (clear_next == 128) begin
          clearing = 1'b0;
          clear_done = 1'b1;
        end
      end else if (clear_next != 0) begin
        fail("CLEAR writes not on consecutive cycles");
      end
    end

    if (phase != PHASE_RESET) begin
      // every table read is a register read or an update written back three cycles later
      write_matched = 1'b0;
      if (expect_valid[2]) begin
        if (pt_wen && !clear_write && pt_waddr == expect_address[2]) begin
          write_matched = 1'b1;
          update_writes++;
        end else if (expect_read[2] && table_read_open) begin
          table_read_open = 1'b0;
          table_reads_served++;
        end else begin
          fail($sformatf("pt_ren at entry %0d with no table read and no update", expect_address[2]));
        end
      end
      if (pt_wen && !clear_write && !write_matched) begin
        fail($sformatf("pt_wen at entry %0d with no update and no CLEAR", pt_waddr));
      end
      expect_valid = {expect_valid[1:0], pt_ren};
      expect_address[2] = expect_address[1];
      expect_address[1] = expect_address[0];
      expect_address[0] = pt_raddr;
      expect_read = {expect_read[1:0], table_read_open && pt_raddr == table_read_index};

      // ring reads only for RING_LO reads, once each
      if (ring_ren) begin
        if (ring_read_open && ring_raddr == ring_read_index) begin
          ring_read_open = 1'b0;
          ring_reads_served++;
        end else begin
          fail($sformatf("ring_ren at slot %0d with no ring read", ring_raddr));
        end
      end

      // ring writes in slot order from arming, none while frozen
      if (ring_wen) begin
        if (phase == PHASE_IDLE || !clear_done) begin
          fail("ring write with the lane idle or clearing");
        end
        if (ring_frozen) begin
          fail("ring write while the ring is frozen");
        end
        if (ring_waddr != 6'(ring_next)) begin
          fail($sformatf("ring write at slot %0d, expected %0d", ring_waddr, ring_next));
        end
        if (expect_ts_valid && !ring_wdata[61]) begin
          fail("edge record without ts_valid after the strobe");
        end
        stamp = ring_wdata[33:0];
        // spacing must follow the burst pattern from some place in it
        if (check_spacing && have_stamp) begin
          bit [255:0] next_phase;
          next_phase = '0;
          for (int k = 0; k < burst_crossings; k++) begin
            if (burst_phase[k] && stamp - last_stamp == 34'(burst_gap[k] << FRAC_BITS)) begin
              next_phase[(k + 1) % burst_crossings] = 1'b1;
            end
          end
          if (next_phase == '0) begin
            fail($sformatf("edge %0d is %0d steps after the previous one", ring_writes, stamp - last_stamp));
            next_phase = '1;
          end
          burst_phase = next_phase;
        end
        have_stamp = 1'b1;
        last_stamp = stamp;
        ring_writes++;
        ring_next++;
        if (ring_wdata[60] || ring_wdata[59]) begin
          ring_frozen = 1'b1;
        end
      end

      // mark port
      if (mark_held && (!mark_valid || mark_data != mark_held_data)) begin
        fail("mark head changed before it was taken");
      end
      mark_held = mark_valid && !mark_ready;
      mark_held_data = mark_data;
      if (mark_valid && mark_ready) begin
        marks_taken++;
        if (!mark_data[60] && !mark_data[59]) begin
          fail("mark beat with neither mark bit");
        end
      end
      if (mark_valid) begin
        marks_seen = 1'b1;
      end
    end
  end

  // register accesses, one outstanding
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit = 8);
    int acks_before;
    acks_before = ack_count;
    @(negedge core_clk);
    if (!write && address[11:10] == 2'b10 && !address[2]) begin
      table_read_open = 1'b1;
      table_read_index = address[9:3];
      table_reads_issued++;
    end
    if (!write && address[11:9] == 3'b110 && !address[2]) begin
      ring_read_open = 1'b1;
      ring_read_index = address[8:3];
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    request_cycle = cycle + 1;
    request_open = 1'b1;
    @(negedge core_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    while (ack_count == acks_before && cycle < request_cycle + limit) begin
      @(negedge core_clk);
    end
    if (ack_count == acks_before) begin
      fail($sformatf("no cfg_ack for offset %h within %0d cycles", address, limit));
    end
    rdata = ack_data;
  endtask

  // a table read left in flight for a reset to meet
  task automatic cfg_post_table_read(input int index);
    @(negedge core_clk);
    table_read_open = 1'b1;
    table_read_index = 7'(index);
    table_reads_issued++;
    request_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = TABLE_BASE + 12'(8 * index);
    @(negedge core_clk);
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1'b1, address, wdata, rdata);
    if (rdata != 32'd0) begin
      fail($sformatf("write to %h returned %h", address, rdata));
    end
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input int limit = 8);
    logic [31:0] rdata;
    cfg_access(1'b0, address, 32'd0, rdata, limit);
    if (rdata !== expected) begin
      fail($sformatf("offset %h read %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] rdata, input int limit = 8);
    cfg_access(1'b0, address, 32'd0, rdata, limit);
  endtask

  // table and ring reads, checked against the macro contents on a quiet lane
  task automatic read_table_entry(input int index, input bit compare);
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          served;
    served = table_reads_served;
    cfg_read(TABLE_BASE + 12'(8 * index), low_word, 22);
    cfg_read(TABLE_BASE + 12'(8 * index) + 12'd4, high_word);
    if (table_reads_served != served + 1) begin
      fail($sformatf("TABLE_LO[%0d] took %0d table reads", index, table_reads_served - served));
    end
    if (compare && {high_word, low_word} != u_pattern_table.mem[index]) begin
      fail($sformatf("TABLE[%0d] read %h, macro holds %h", index, {high_word, low_word},
                     u_pattern_table.mem[index]));
    end
  endtask

  task automatic read_ring_slot(input int index, input bit compare);
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          served;
    served = ring_reads_served;
    cfg_read(RING_BASE + 12'(8 * index), low_word);
    cfg_read(RING_BASE + 12'(8 * index) + 12'd4, high_word);
    if (ring_reads_served != served + 1) begin
      fail($sformatf("RING_LO[%0d] took %0d ring reads", index, ring_reads_served - served));
    end
    if (compare && {high_word, low_word} != u_edge_ring.mem[index]) begin
      fail($sformatf("RING[%0d] read %h, macro holds %h", index, {high_word, low_word},
                     u_edge_ring.mem[index]));
    end
  endtask

  task automatic expect_quiet_pins(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (pt_ren || pt_wen || ring_ren || ring_wen || pt_clk_en || ring_clk_en) begin
        fail("macro port active on an idle lane");
      end
      if (mark_valid || mark_active) begin
        fail("mark port active on an idle lane");
      end
    end
  endtask

  // core and ADC reset with requests in every cycle up to the end of the hold
  task automatic reset_lane(input real release_delay_ns);
    int acks_before;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    phase = PHASE_RESET;
    reset_cycle = cycle;
    expect_valid = '0;
    table_read_open = 1'b0;
    table_reads_issued = table_reads_served;
    ring_read_open = 1'b0;
    request_open = 1'b0;
    clearing = 1'b0;
    clear_done = 1'b0;
    ring_frozen = 1'b0;
    mark_held = 1'b0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = STATUS;
    #80.0;
    @(posedge core_clk);
    #(release_delay_ns);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    release_cycle = cycle;
    acks_before = ack_count;
    hold_check = 1'b1;
    while (cycle < release_cycle + 8) begin
      @(negedge core_clk);
    end
    cfg_req = 1'b0;
    phase = PHASE_IDLE;
    while (cycle < release_cycle + 24) begin
      @(negedge core_clk);
      if (ack_count != acks_before) begin
        fail("a request during the reset hold was acknowledged");
        acks_before = ack_count;
      end
    end
    hold_check = 1'b0;
    if (pt_clk_en || ring_clk_en) begin
      fail("macro clock enable still high after the reset hold");
    end
    cfg_expect(STATUS, 32'h00000004);
  endtask

  task automatic arm_lane();
    logic [31:0] status;
    @(negedge core_clk);
    clear_next = 0;
    clear_done = 1'b0;
    clearing = 1'b1;
    ring_next = 0;
    ring_frozen = 1'b0;
    have_stamp = 1'b0;
    phase = PHASE_ARMED;
    cfg_write_register(CTRL, 32'h1);
    cfg_read(STATUS, status);
    if (status[3:0] != 4'b1001) begin
      fail($sformatf("STATUS %h after arming", status));
    end
    while (!clear_done && cycle < request_cycle + 200) begin
      @(negedge core_clk);
    end
    if (!clear_done) begin
      fail($sformatf("CLEAR wrote %0d entries", clear_next));
      clearing = 1'b0;
      clear_done = 1'b1;
    end
    for (int i = 0; i < 128; i++) begin
      if (u_pattern_table.mem[i] != 64'd0) begin
        fail($sformatf("entry %0d is %h after CLEAR", i, u_pattern_table.mem[i]));
      end
    end
  endtask

  task automatic disarm_lane();
    logic [31:0] status;
    int          polls;
    cfg_write_register(CTRL, 32'h0);
    phase = PHASE_DRAIN;
    polls = 0;
    do begin
      cfg_read(STATUS, status);
      polls++;
    end while (status[2] == 1'b0 && polls < 200);
    if (status[2:0] != 3'b100) begin
      fail($sformatf("lane not idle after the drain, STATUS %h", status));
    end
    phase = PHASE_IDLE;
    repeat (4) @(negedge core_clk);
    expect_quiet_pins(16);
  endtask

  task automatic check_registers_at_reset();
    logic [11:0] unmapped [4] = '{12'h024, 12'h100, 12'hE00, 12'hFFC};
    cfg_expect(CTRL, 32'h0);
    cfg_expect(STATUS, 32'h00000004);
    cfg_expect(THRESHOLD, 32'h09000700);
    cfg_expect(UNIT_INTERVAL, 32'h00040000);
    cfg_expect(LOOP_GAIN, 32'h00000A04);
    cfg_expect(TIE_LIMIT, 32'h0003FFFF);
    cfg_expect(DDJ_LIMIT, 32'h0FFF03FF);
    cfg_expect(TIE_SCALE, 32'h0);
    cfg_expect(RING_CTRL, 32'h0);
    for (int offset = 'h40; offset <= 'h58; offset += 4) begin
      cfg_expect(12'(offset), 32'h0);
    end
    cfg_expect(TABLE_BASE + 12'h04C, 32'h0);
    cfg_expect(RING_BASE + 12'h014, 32'h0);
    foreach (unmapped[i]) begin
      cfg_expect(unmapped[i], 32'h0);
    end
  endtask

  task automatic check_counters();
    logic [31:0] edges;
    logic [31:0] marks;
    logic [31:0] dropped;
    logic [31:0] lost;
    int          counted;
    cfg_read(EDGE_COUNT, edges);
    cfg_read(MARK_COUNT, marks);
    cfg_read(MARKS_DROPPED, dropped);
    cfg_read(LOST_WORDS, lost);
    if (edges == 0 || edges < 32'(ring_writes) || edges < 32'(update_writes)) begin
      fail($sformatf("EDGE_COUNT %0d with %0d ring writes and %0d updates", edges, ring_writes, update_writes));
    end
    if (marks != dropped + 32'(marks_taken)) begin
      fail($sformatf("MARK_COUNT %0d, %0d taken and %0d dropped", marks, marks_taken, dropped));
    end
    if (lost != 0) begin
      fail($sformatf("LOST_WORDS %0d", lost));
    end
    counted = 0;
    for (int i = 0; i < 128; i++) begin
      counted += int'(u_pattern_table.mem[i][63:52]);
    end
    if (counted != update_writes) begin
      fail($sformatf("table counts add up to %0d after %0d updates", counted, update_writes));
    end
  endtask

  // reset, hold, reset values, settings, reads on an idle lane, reset in traffic
  task automatic test_reset();
    logic [31:0] rdata;
    check_registers_at_reset();
    expect_quiet_pins(20);
    cfg_write_register(THRESHOLD, 32'hFFFFFFFF);
    cfg_write_register(UNIT_INTERVAL, 32'hFFFFFFFF);
    cfg_write_register(LOOP_GAIN, 32'hFFFFFFFF);
    cfg_write_register(TIE_LIMIT, 32'h0);
    cfg_write_register(DDJ_LIMIT, 32'h0);
    cfg_write_register(TIE_SCALE, 32'hFFFFFFFF);
    cfg_write_register(STATUS, 32'hFFFFFFFF);
    cfg_write_register(EDGE_COUNT, 32'hFFFFFFFF);
    cfg_write_register(TABLE_BASE + 12'h010, 32'hFFFFFFFF);
    cfg_write_register(RING_BASE + 12'h010, 32'hFFFFFFFF);
    cfg_expect(THRESHOLD, 32'h0FFF0FFF);
    cfg_expect(UNIT_INTERVAL, 32'h00FFFFFF);
    cfg_expect(LOOP_GAIN, 32'h00001F0F);
    cfg_expect(TIE_LIMIT, 32'h0);
    cfg_expect(DDJ_LIMIT, 32'h0);
    cfg_expect(TIE_SCALE, 32'h0000000F);
    cfg_expect(STATUS, 32'h00000004);
    cfg_expect(EDGE_COUNT, 32'h0);
    for (int i = 0; i < 6; i++) begin
      read_table_entry(i * 23 + 5, 1'b1);
      read_ring_slot(i * 11 + 3, 1'b1);
    end
    expect_quiet_pins(20);

    // settings return to their reset values
    reset_lane(0.9 * core_period_ns);
    check_registers_at_reset();

    // reset while the lane is busy
    wave = WAVE_BITS;
    cfg_write_register(TIE_LIMIT, 32'd40);
    arm_lane();
    repeat (600) @(negedge core_clk);
    cfg_read(TABLE_BASE + 12'h150, rdata, 22);
    cfg_post_table_read(53);
    reset_lane(0.5 * core_period_ns);
    check_registers_at_reset();
    expect_quiet_pins(20);
  endtask

  // no edges: CLEAR, then no table or ring access but the register reads
  task automatic test_quiet();
    wave = WAVE_FLAT;
    arm_lane();
    cfg_expect(STATUS, 32'h00000001);
    repeat (300) @(negedge core_clk);
    if (update_writes != 0 || ring_writes != 0) begin
      fail("table or ring written with no edges");
    end
    if (!mark_active) begin
      fail("mark_active low on an armed lane");
    end
    read_table_entry(17, 1'b1);
    read_ring_slot(40, 1'b1);
    repeat (100) @(negedge core_clk);
    disarm_lane();
    cfg_expect(EDGE_COUNT, 32'h0);
    read_table_entry(100, 1'b1);
    test_short_runs();
  endtask

  // Disarm in the first cycles after CLEAR. The core holds the run request until the ADC side has
  // answered, so even a run of one cycle writes a few words, and every word here has two crossings.
  task automatic test_short_runs();
    logic [31:0] status;
    logic [31:0] edges;
    int          arm_request;
    int          polls;
    wave = WAVE_SQUARE;
    for (int delay = 129; delay <= 132; delay++) begin
      @(negedge core_clk);
      clear_next = 0;
      clear_done = 1'b0;
      clearing = 1'b1;
      ring_next = 0;
      ring_frozen = 1'b0;
      have_stamp = 1'b0;
      phase = PHASE_ARMED;
      cfg_write_register(CTRL, 32'h1);
      arm_request = request_cycle;
      while (cycle < arm_request + delay - 2) begin
        @(negedge core_clk);
      end
      cfg_write_register(CTRL, 32'h0);
      if (request_cycle != arm_request + delay) begin
        fail($sformatf("disarm request %0d cycles after the arm request", request_cycle - arm_request));
      end
      phase = PHASE_DRAIN;
      polls = 0;
      do begin
        cfg_read(STATUS, status);
        polls++;
      end while (status[2] == 1'b0 && polls < 200);
      if (status[2:0] != 3'b100 || !clear_done) begin
        fail($sformatf("short run %0d: STATUS %h, %0d CLEAR writes", delay, status, clear_next));
      end
      phase = PHASE_IDLE;
      cfg_read(EDGE_COUNT, edges);
      $display("short run: disarm %0d cycles after arming, %0d edges", delay, edges);
      if (edges < 32'd3) begin
        fail($sformatf("disarm %0d cycles after arming took %0d edges, fewer than two words", delay, edges));
      end
    end
    wave = WAVE_FLAT;
  endtask

  // an ADC reset on an idle lane leaves nothing for the next arming to read
  task automatic test_idle_adc_reset();
    logic [31:0] edges;
    for (int round = 0; round < 6; round++) begin
      wave = WAVE_BITS;
      arm_lane();
      repeat (100 + 37 * round) @(negedge core_clk);
      disarm_lane();
      @(negedge adc_clk);
      adc_rst_n = 1'b0;
      #(64.0 + 0.4 * round);
      adc_rst_n = 1'b1;
      repeat (40) @(negedge core_clk);
      wave = WAVE_FLAT;
      ring_writes = 0;
      arm_lane();
      repeat (200) @(negedge core_clk);
      disarm_lane();
      cfg_read(EDGE_COUNT, edges);
      $display("idle adc reset round %0d: %0d edges, %0d ring writes", round, edges, ring_writes);
      if (edges != 0 || ring_writes != 0) begin
        fail($sformatf("%0d edges after an ADC reset on the idle lane and a flat input", edges));
      end
    end
  endtask

  // edges with jitter, marks, ring freeze and release, table reads under load
  task automatic test_traffic();
    logic [31:0] status;
    @(negedge core_clk);
    timebase_start = 1'b1;
    timebase_epoch = 48'h0000_1234_5678;
    @(negedge core_clk);
    timebase_start = 1'b0;
    cfg_expect(STATUS, 32'h00000084);
    cfg_write_register(TIE_LIMIT, 32'd16);
    wave = WAVE_BITS;
    arm_lane();
    expect_ts_valid = 1'b1;
    for (int round = 0; round < 12; round++) begin
      repeat (150) @(negedge core_clk);
      read_table_entry($urandom_range(0, 127), 1'b0);
      read_ring_slot($urandom_range(0, 63), 1'b0);
      if (ring_frozen) begin
        cfg_write_register(RING_CTRL, 32'h1);
        ring_frozen = 1'b0;
      end
    end
    cfg_read(STATUS, status);
    if (status[7] || !status[5] || !status[0]) begin
      fail($sformatf("STATUS %h while armed after the strobe", status));
    end
    disarm_lane();
    expect_ts_valid = 1'b0;
    if (!marks_seen || update_writes == 0) begin
      fail($sformatf("traffic made %0d updates and %0d marks", update_writes, marks_taken));
    end
    check_counters();
    for (int i = 0; i < 4; i++) begin
      read_table_entry($urandom_range(0, 127), 1'b1);
    end
  endtask

  // bursts of three words with four crossings each, then five words with none
  task automatic test_crossings();
    logic [31:0] rdata;
    int          first;
    burst_crossings = 0;
    for (int word = 0; word < BURSTS.len(); word++) begin
      if (BURSTS[word] == "A") begin
        for (int i = 0; i < 8; i += 2) begin
          burst_gap[burst_crossings] = 8 * word + i;
          burst_crossings++;
        end
      end
    end
    first = burst_gap[0];
    for (int k = 0; k < burst_crossings - 1; k++) begin
      burst_gap[k] = burst_gap[k + 1] - burst_gap[k];
    end
    burst_gap[burst_crossings - 1] = 8 * BURSTS.len() - burst_gap[burst_crossings - 1] + first;
    burst_phase = '1;
    wave = WAVE_BURSTS;
    check_spacing = 1'b1;
    arm_lane();
    repeat (1500) @(negedge core_clk);
    disarm_lane();
    check_spacing = 1'b0;
    check_counters();
    cfg_read(EDGE_COUNT, rdata);
    if (rdata != 32'(ring_writes)) begin
      fail($sformatf("EDGE_COUNT %0d with %0d ring writes", rdata, ring_writes));
    end
    cfg_expect(DROPPED_CROSSINGS, 32'h0);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    phase = PHASE_RESET;
    reset_cycle = 0;
    release_cycle = 0;
    hold_check = 1'b0;
    ack_count = 0;
    ack_cycle = 0;
    request_open = 1'b0;
    ack_last = 1'b0;
    table_read_open = 1'b0;
    ring_read_open = 1'b0;
    table_reads_issued = 0;
    table_reads_served = 0;
    ring_reads_served = 0;
    expect_valid = '0;
    expect_read = '0;
    update_writes = 0;
    clearing = 1'b0;
    clear_done = 1'b0;
    clear_next = 0;
    ring_writes = 0;
    ring_next = 0;
    ring_frozen = 1'b0;
    check_spacing = 1'b0;
    have_stamp = 1'b0;
    expect_ts_valid = 1'b0;
    marks_taken = 0;
    mark_held = 1'b0;
    marks_seen = 1'b0;
    wave = WAVE_FLAT;
    prbs = 7'h5B;
    line_bit = 1'b0;
    samples_left = 0;
    word_number = 0;
    adc_data = '0;
    mark_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'd0;
    cfg_wdata = 32'd0;
    timebase_start = 1'b0;
    timebase_epoch = 48'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;

    // the macros start with contents of their own
    for (int i = 0; i < 128; i++) begin
      u_pattern_table.mem[i] = {32'hA5C3_0000 | 32'(i), 32'h3C5A_0000 | 32'(3 * i)};
    end
    for (int i = 0; i < 64; i++) begin
      u_edge_ring.mem[i] = {32'h96E1_0000 | 32'(i), 32'h1E69_0000 | 32'(5 * i)};
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset";
    end
    reset_lane(0.1 * core_period_ns);
    case (test_name)
      "reset": test_reset();
      "quiet": test_quiet();
      "idle_adc_reset": test_idle_adc_reset();
      "traffic": test_traffic();
      "crossings": test_crossings();
      default: fail("unknown test");
    endcase
    $display("%s: %0d ring writes, %0d table updates, %0d table reads, %0d ring reads, %0d marks taken",
             test_name, ring_writes, update_writes, table_reads_served, ring_reads_served, marks_taken);
    if (table_reads_served != table_reads_issued) begin
      fail($sformatf("%0d table reads issued, %0d reached the table", table_reads_issued, table_reads_served));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
