module tie_unit_multiples (
  input  logic             clk,
  input  logic             init,
  input  logic             update,
  input  logic [31:0]      error,
  input  logic             error_zero,
  input  logic [4:0]       ki,
  input  logic [23:0]      unit_interval,
  output logic [31:0][31:0] threshold
);

  localparam logic signed [32:0] UNIT_MIN = 33'sh0_0002_0000;
  localparam logic signed [32:0] UNIT_MAX = 33'sh0_00FF_FFFF;

  logic [31:0]        ki_select_q;
  logic [31:0]        step;
  logic [23:0]        unit_q;
  logic [23:0]        unit_base;
  logic signed [32:0] unit_sum;
  logic               below_range;
  logic               above_range;

  always_ff @(posedge clk) begin
    ki_select_q <= 32'd1 << ki;
  end

  // step = error >>> KI, or the programmed unit interval at arming
  always_comb begin
    step = 32'd0;
    for (int j = 0; j < 32; j++) begin
      if (ki_select_q[j] && !error_zero && !init) begin
        step = step | 32'($signed(error) >>> j);
      end
    end
    if (init) begin
      step = step | {8'd0, unit_interval};
    end
  end

  // unit interval and clamp, computed wide
  assign unit_base = init ? 24'd0 : unit_q;
  assign unit_sum = $signed({9'd0, unit_base}) + $signed({step[31], step});
  assign below_range = !init && (unit_sum < UNIT_MIN);
  assign above_range = !init && (unit_sum > UNIT_MAX);

  always_ff @(posedge clk) begin
    if (init || update) begin
      if (below_range) begin
        unit_q <= UNIT_MIN[23:0];
      end else if (above_range) begin
        unit_q <= UNIT_MAX[23:0];
      end else begin
        unit_q <= unit_sum[23:0];
      end
    end
  end

  assign threshold[0] = {9'd0, unit_q[23:1]};

  // odd multiples (2m+1) U, kept up to date by adding (2m+1) step
  for (genvar m = 1; m < 32; m++) begin : g_multiple
    localparam int FACTOR = 2 * m + 1;
    localparam int WIDTH = (FACTOR < 4) ? 26 : (FACTOR < 8) ? 27 : (FACTOR < 16) ? 28 : (FACTOR < 32) ? 29 : 30;
    localparam logic [WIDTH-1:0] LOW = WIDTH'(FACTOR * 32'h0002_0000);
    localparam logic [WIDTH-1:0] HIGH = WIDTH'(FACTOR * 32'h00FF_FFFF);

    logic [WIDTH-1:0] weight_q;
    logic [WIDTH-1:0] weight_base;
    logic [WIDTH-1:0] weight_sum;

    assign weight_base = init ? '0 : weight_q;
    assign weight_sum = weight_base + WIDTH'(FACTOR) * step[WIDTH-1:0];

    always_ff @(posedge clk) begin
      if (init || update) begin
        if (below_range) begin
          weight_q <= LOW;
        end else if (above_range) begin
          weight_q <= HIGH;
        end else begin
          weight_q <= weight_sum;
        end
      end
    end

    assign threshold[m] = 32'(weight_q[WIDTH-1:1]);
  end

endmodule
