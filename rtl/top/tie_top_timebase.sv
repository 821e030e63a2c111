module tie_top_timebase (
  input  logic        clk,
  input  logic        gclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  output logic        lane_start,
  output logic [47:0] lane_epoch,
  input  logic        branch_enable,
  output logic        active
);

  logic        west_start;
  logic [47:0] west_epoch;
  logic        west_clk;
  logic        lane_start_next;
  logic [47:0] lane_epoch_next;

  // west edge stage, on the free clock: the port's start is too late for the branch gate
  tie_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (timebase_start),
    .test_enable (scan_en),
    .gclk        (west_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      west_start <= 1'b0;
    end else begin
      west_start <= timebase_start;
    end
  end

  always_ff @(posedge west_clk) begin
    west_epoch <= timebase_epoch;
  end

  // centre stage, one copy for all lanes, on the branch clock
  always_comb begin
    lane_start_next = lane_start;
    if (reset) begin
      lane_start_next = 1'b0;
    end else begin
      lane_start_next = west_start;
    end
  end

  always_ff @(posedge gclk) begin
    lane_start <= lane_start_next;
  end

  always_comb begin
    lane_epoch_next = lane_epoch;
    if (west_start) begin
      lane_epoch_next = west_epoch;
    end
  end

  always_ff @(posedge gclk) begin
    lane_epoch <= lane_epoch_next;
  end

  // a start on its way to the centre stage: the port's start wakes the branch as the west
  // stage takes it, so that the branch is open for the centre stage's edge
  assign active = timebase_start | west_start | lane_start;

  // A closed branch must find every register holding. Case equality passes the unknown
  // enable before reset and an unknown value that is held.
  always @(posedge clk) begin
    if (branch_enable === 1'b0) begin
      lane_start_held: assert (lane_start_next === lane_start);
      lane_epoch_held: assert (lane_epoch_next === lane_epoch);
    end
  end

endmodule
