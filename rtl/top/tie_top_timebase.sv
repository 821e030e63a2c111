module tie_top_timebase (
  input  logic        clk,
  input  logic        gclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  output logic        lane_start,
  output logic [47:0] lane_epoch,
  output logic        active
);

  logic        west_start;
  logic [47:0] west_epoch;
  logic        west_clk;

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
  always_ff @(posedge gclk) begin
    if (reset) begin
      lane_start <= 1'b0;
    end else begin
      lane_start <= west_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (west_start) begin
      lane_epoch <= west_epoch;
    end
  end

  // a start in the centre stage
  assign active = west_start | lane_start;

endmodule
