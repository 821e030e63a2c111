module tie_error_scale
  import tie_pkg::*;
(
  input  logic [15+FRAC_BITS:0] tie_fine,
  input  logic                 tie_valid,
  input  logic [3:0]           scale,
  input  logic [17:0]          limit,
  output logic [17:0]          tie_report,
  output logic                 limit_mark,
  output logic [9:0]           tie_scaled,
  output logic                 clipped
);

  localparam int ERROR_WIDTH = 16 + FRAC_BITS;

  logic signed [ERROR_WIDTH-1:0] error_fine;
  logic signed [17:0]            error_saturated;
  logic [17:0]                   magnitude;
  logic signed [ERROR_WIDTH:0]   round_constant;
  logic signed [ERROR_WIDTH:0]   rounded;
  logic signed [ERROR_WIDTH:0]   scaled;
  logic signed [9:0]             scaled_saturated;

  assign error_fine = $signed(tie_fine);

  // 18-bit report and limit
  always_comb begin
    if (error_fine > $signed(ERROR_WIDTH'(131071))) begin
      error_saturated = 18'sh1FFFF;
    end else if (error_fine < -$signed(ERROR_WIDTH'(131072))) begin
      error_saturated = -18'sh20000;
    end else begin
      error_saturated = error_fine[17:0];
    end
  end

  assign tie_report = tie_valid ? error_saturated : 18'd0;
  assign magnitude = tie_report[17] ? (18'd0 - tie_report) : tie_report;
  assign limit_mark = tie_valid && (magnitude > limit);

  // scaled with rounding, clipped to 10 bits for the table
  assign round_constant = (scale == 4'd0) ? '0 : ((ERROR_WIDTH+1)'(1) << (scale - 4'd1));
  assign rounded = (ERROR_WIDTH+1)'(error_fine) + round_constant;
  assign scaled = rounded >>> scale;

  always_comb begin
    if (scaled > $signed((ERROR_WIDTH+1)'(511))) begin
      scaled_saturated = 10'sh1FF;
    end else if (scaled < -$signed((ERROR_WIDTH+1)'(512))) begin
      scaled_saturated = -10'sh200;
    end else begin
      scaled_saturated = scaled[9:0];
    end
  end

  assign tie_scaled = scaled_saturated;
  assign clipped = (scaled != (ERROR_WIDTH+1)'(scaled_saturated));

endmodule
