module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  // enable latch, transparent while the clock is low
  always_latch begin
    if (CLK === 1'b0) begin
      latched = ENA | SE;
    end
  end

  // An unknown enable holds the gated clock low. The kit's model passes an unknown
  // pulse instead, which a flip-flop takes as an edge, so a branch whose reset depends
  // on an unknown enable would look reset.
  assign GCLK = CLK & (latched === 1'b1);

endmodule
