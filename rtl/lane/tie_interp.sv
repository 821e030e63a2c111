module tie_interp
  import tie_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [11:0]               thr_lo,
  input  logic [11:0]               thr_hi,
  input  logic [1:0]                slot_valid,
  input  logic [1:0]                slot_pol,
  input  logic                      slot_restart,
  input  logic [1:0][2:0]           slot_position,
  input  logic [1:0][11:0]          slot_sample,
  input  logic [1:0][11:0]          slot_previous,
  input  logic [47:0]               slot_word_report,
  input  logic [12:0]               slot_word_local,
  input  logic                      slot_ts_valid,
  output logic [1:0]                result_valid,
  output logic [1:0]                result_pol,
  output logic                      result_restart,
  output logic [1:0][2:0]           result_position,
  output logic [1:0][FRAC_BITS-1:0] result_fraction,
  output logic [47:0]               result_word_report,
  output logic [12:0]               result_word_local,
  output logic                      result_ts_valid
);

  // input register plus one register per divider stage
  localparam int LATENCY = (FRAC_BITS + 1) / 2 + 1;
  localparam int SIDE_WIDTH = 2 + 1 + 6 + 2 + 48 + 13 + 1;

  logic [1:0][11:0]          numerator;
  logic [1:0][11:0]          denominator;
  logic [1:0]                saturate;
  logic [1:0][FRAC_BITS-1:0] quotient;
  logic [LATENCY-1:0][1:0]   valid_q;
  logic [LATENCY-1:0][SIDE_WIDTH-1:0] side_q;
  logic [1:0]                result_saturate;

  // interpolation operands at the crossed threshold
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_pol[slot]) begin
        numerator[slot] = slot_sample[slot] - thr_hi;
        denominator[slot] = slot_sample[slot] - slot_previous[slot];
        saturate[slot] = (slot_previous[slot] >= thr_hi) | (slot_sample[slot] < thr_hi);
      end else begin
        numerator[slot] = thr_lo - slot_sample[slot];
        denominator[slot] = slot_previous[slot] - slot_sample[slot];
        saturate[slot] = (slot_previous[slot] <= thr_lo) | (slot_sample[slot] > thr_lo);
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_divider
    tie_divider #(
      .QUOTIENT_BITS (FRAC_BITS)
    ) u_divider (
      .clk         (clk),
      .numerator   (numerator[slot]),
      .denominator (denominator[slot]),
      .quotient    (quotient[slot])
    );
  end

  // edge fields travel beside the dividers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_q <= {side_q[LATENCY-2:0], {slot_pol, slot_restart, slot_position, saturate,
                                     slot_word_report, slot_word_local, slot_ts_valid}};
  end

  assign {result_pol, result_restart, result_position, result_saturate,
          result_word_report, result_word_local, result_ts_valid} = side_q[LATENCY-1];
  assign result_valid = valid_q[LATENCY-1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_fraction
    assign result_fraction[slot] = result_saturate[slot] ? '1 : quotient[slot];
  end

endmodule
