module tie_divider #(
  parameter int QUOTIENT_BITS = 10
) (
  input  logic                     clk,
  input  logic [11:0]              numerator,
  input  logic [11:0]              denominator,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // two quotient bits a stage, one in the last stage when the count is odd
  localparam int STAGES = (QUOTIENT_BITS + 1) / 2;

  logic [12:0] remainder_q;
  logic [11:0] divisor_q;

  // input register
  always_ff @(posedge clk) begin
    remainder_q <= {1'b0, numerator};
    divisor_q <= denominator;
  end

  // Non-restoring steps keep the remainder within [-divisor, divisor), so each step is a
  // 13-bit add or subtract and the quotient bit is the sign of the result.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int BITS = (QUOTIENT_BITS - 2 * stage >= 2) ? 2 : 1;
    localparam int DONE = 2 * stage + BITS;

    logic [12:0]     partial [BITS+1];
    logic [11:0]     divisor_in;
    logic [BITS-1:0] bits;
    logic [DONE-1:0] quotient_stage_q;

    if (stage == 0) begin : g_first
      assign partial[0] = remainder_q;
      assign divisor_in = divisor_q;
    end else begin : g_next
      assign partial[0] = g_stage[stage-1].g_carry.remainder_stage_q;
      assign divisor_in = g_stage[stage-1].g_carry.divisor_stage_q;
    end

    for (genvar step = 0; step < BITS; step++) begin : g_step
      assign partial[step+1] = partial[step][12] ? {partial[step][11:0], 1'b0} + {1'b0, divisor_in}
                                                 : {partial[step][11:0], 1'b0} - {1'b0, divisor_in};
      assign bits[BITS-1-step] = !partial[step+1][12];
    end

    // the last stage keeps only the quotient
    if (stage < STAGES - 1) begin : g_carry
      logic [12:0] remainder_stage_q;
      logic [11:0] divisor_stage_q;

      always_ff @(posedge clk) begin
        remainder_stage_q <= partial[BITS];
        divisor_stage_q <= divisor_in;
      end
    end

    if (stage == 0) begin : g_quotient_first
      always_ff @(posedge clk) begin
        quotient_stage_q <= bits;
      end
    end else begin : g_quotient_next
      always_ff @(posedge clk) begin
        quotient_stage_q <= {g_stage[stage-1].quotient_stage_q, bits};
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_stage_q;

endmodule
