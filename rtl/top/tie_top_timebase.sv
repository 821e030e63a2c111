module tie_top_timebase (
  input  logic        clk,
  input  logic        reset,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  output logic        lane_start,
  output logic [47:0] lane_epoch
);

  logic        west_start;
  logic [47:0] west_epoch;

  // west edge stage
  always_ff @(posedge clk) begin
    if (reset) begin
      west_start <= 1'b0;
    end else begin
      west_start <= timebase_start;
    end
  end

  always_ff @(posedge clk) begin
    if (timebase_start) begin
      west_epoch <= timebase_epoch;
    end
  end

  // centre stage, one copy for all lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_start <= 1'b0;
    end else begin
      lane_start <= west_start;
    end
  end

  always_ff @(posedge clk) begin
    if (west_start) begin
      lane_epoch <= west_epoch;
    end
  end

endmodule
