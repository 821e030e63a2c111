module tie_timebase (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  input  logic        strobe_take,
  output logic        strobe_pending,
  output logic [47:0] epoch
);

  logic        strobe_pending_q;
  logic [47:0] epoch_q;

  // a strobe in the cycle that takes the previous one stays pending
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      strobe_pending_q <= 1'b0;
    end else if (timebase_start) begin
      strobe_pending_q <= 1'b1;
    end else if (strobe_take) begin
      strobe_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (timebase_start) begin
      epoch_q <= timebase_epoch;
    end
  end

  assign strobe_pending = strobe_pending_q;
  assign epoch = epoch_q;

endmodule
