module tie_loop
  import tie_pkg::*;
#(
  localparam int STAMP_WIDTH = FRAC_BITS + 42
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   init,
  input  logic                   edge_take,
  input  logic                   edge_pol,
  input  logic                   edge_restart,
  input  logic [31:0]            edge_time,
  input  logic [STAMP_WIDTH-1:0] edge_stamp,
  input  logic                   edge_ts_valid,
  input  logic [23:0]            unit_interval,
  input  logic [3:0]             kp,
  input  logic [4:0]             ki,
  output logic                   slot_free,
  output logic                   busy,
  output logic                   out_valid,
  output logic                   out_pol,
  output logic                   out_tie_valid,
  output logic                   out_long_run,
  output logic [15+FRAC_BITS:0]  out_tie,
  output logic [6:0]             out_pattern,
  output logic                   out_table_update,
  output logic                   out_ts_valid,
  output logic [STAMP_WIDTH-1:0] out_stamp
);

  // loop stage
  logic                   loop_valid_q;
  logic                   loop_pol_q;
  logic                   loop_restart_q;
  logic [31:0]            distance_q;
  logic [STAMP_WIDTH-1:0] loop_stamp_q;
  logic                   loop_ts_valid_q;

  // loop state
  logic [31:0]            phase_q;
  logic [31:0]            error_q;
  logic                   error_zero_q;
  logic                   track_valid_q;
  logic [15:0]            kp_select_q;

  logic [31:0][31:0]      threshold;
  logic [31:0]            half;
  logic [31:0]            phase_step;
  logic [31:1]            above;
  logic                   restart;
  logic                   normal;
  logic                   long_run;
  logic                   pass_distance;
  logic [31:1]            select;
  logic                   select_distance;
  logic [31:0]            selected;
  logic [6:0]             pattern;
  logic                   history_full;

  logic [31:0]            early_sum;
  logic [31:0]            early_carry;
  logic [31:0]            offset_sum;
  logic [31:0]            offset_carry;
  logic [31:0]            distance_a;
  logic [31:0]            distance_b;
  logic [31:0]            distance_sum;
  logic [31:0]            distance_carry;
  logic [31:0]            distance_next;
  logic [31:0]            phase_early_sum;
  logic [31:0]            phase_early_carry;
  logic [31:0]            phase_a;
  logic [31:0]            phase_b;
  logic [31:0]            phase_sum;
  logic [31:0]            phase_carry;
  logic [31:0]            phase_next;
  logic [31:0]            tie_sum;
  logic [31:0]            tie_carry;
  logic [31:0]            tie;

  // multiples of U for this edge, updated a cycle ahead
  tie_unit_multiples u_multiples (
    .clk           (clk),
    .init          (init),
    .update        (normal),
    .error         (error_q),
    .error_zero    (error_zero_q),
    .ki            (ki),
    .unit_interval (unit_interval),
    .threshold     (threshold)
  );

  assign half = threshold[0];

  // phase step = e1 >>> KP
  always_ff @(posedge clk) begin
    kp_select_q <= 16'd1 << kp;
  end

  always_comb begin
    phase_step = 32'd0;
    for (int j = 0; j < 16; j++) begin
      if (kp_select_q[j] && !error_zero_q) begin
        phase_step = phase_step | 32'($signed(error_q) >>> j);
      end
    end
  end

  // compares against T_m = m U + U/2
  for (genvar m = 1; m < 32; m++) begin : g_compare
    assign above[m] = (distance_q >= threshold[m]);
  end

  assign restart = loop_restart_q || !track_valid_q;
  assign long_run = loop_valid_q && !restart && above[31];
  assign normal = loop_valid_q && !restart && !above[31];
  assign pass_distance = loop_valid_q && !restart;

  // one-hot run length, or the distance itself for restart and long run
  assign select[1] = pass_distance && !above[1];
  for (genvar n = 2; n < 32; n++) begin : g_select
    assign select[n] = pass_distance && above[n-1] && !above[n];
  end
  assign select_distance = loop_valid_q && (restart || above[31]);

  always_comb begin
    selected = select_distance ? distance_q : 32'd0;
    for (int n = 1; n < 32; n++) begin
      if (select[n]) begin
        selected = selected | threshold[n];
      end
    end
  end

  // distance of the queue head t' - P_next, early terms in carry-save form
  assign early_sum = edge_time ^ ~phase_q ^ ~phase_step;
  assign early_carry = {(edge_time[30:0] & ~phase_q[30:0])
                      | (edge_time[30:0] & ~phase_step[30:0])
                      | (~phase_q[30:0] & ~phase_step[30:0]), 1'b1};
  assign offset_sum = early_sum ^ early_carry ^ half;
  assign offset_carry = {(early_sum[30:0] & early_carry[30:0])
                       | (early_sum[30:0] & half[30:0])
                       | (early_carry[30:0] & half[30:0]), 1'b0};
  assign distance_a = normal ? offset_sum : edge_time;
  assign distance_b = normal ? offset_carry : ~phase_q;
  assign distance_sum = distance_a ^ distance_b ^ ~selected;
  assign distance_carry = {(distance_a[30:0] & distance_b[30:0])
                         | (distance_a[30:0] & ~selected[30:0])
                         | (distance_b[30:0] & ~selected[30:0]), 1'b1};
  assign distance_next = distance_sum + distance_carry + 32'd1;

  // next phase P + n U + (e1 >>> KP), or the edge time
  assign phase_early_sum = phase_q ^ ~half ^ phase_step;
  assign phase_early_carry = {(phase_q[30:0] & ~half[30:0])
                            | (phase_q[30:0] & phase_step[30:0])
                            | (~half[30:0] & phase_step[30:0]), 1'b1};
  assign phase_a = normal ? phase_early_sum : phase_q;
  assign phase_b = normal ? phase_early_carry : 32'd0;
  assign phase_sum = phase_a ^ phase_b ^ selected;
  assign phase_carry = {(phase_a[30:0] & phase_b[30:0])
                      | (phase_a[30:0] & selected[30:0])
                      | (phase_b[30:0] & selected[30:0]), 1'b0};
  assign phase_next = phase_sum + phase_carry;

  // tie = d - n U = d + U/2 - T_n
  assign tie_sum = distance_q ^ half ^ ~selected;
  assign tie_carry = {(distance_q[30:0] & half[30:0])
                    | (distance_q[30:0] & ~selected[30:0])
                    | (half[30:0] & ~selected[30:0]), 1'b1};
  assign tie = tie_sum + tie_carry;

  // loop stage
  always_ff @(posedge clk) begin
    if (reset || init) begin
      loop_valid_q <= 1'b0;
    end else begin
      loop_valid_q <= edge_take;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_take) begin
      loop_pol_q <= edge_pol;
      loop_restart_q <= edge_restart;
      distance_q <= distance_next;
      loop_stamp_q <= edge_stamp;
      loop_ts_valid_q <= edge_ts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || init) begin
      phase_q <= 32'd0;
      error_q <= 32'd0;
      error_zero_q <= 1'b1;
      track_valid_q <= 1'b0;
    end else if (loop_valid_q) begin
      phase_q <= phase_next;
      error_q <= tie;
      error_zero_q <= !normal;
      track_valid_q <= 1'b1;
    end
  end

  // bit history
  tie_history u_history (
    .clk       (clk),
    .reset     (reset),
    .init      (init),
    .valid     (loop_valid_q),
    .restart   (restart),
    .long_run  (above[31]),
    .level     (!loop_pol_q),
    .run_above (above[6:1]),
    .pattern   (pattern),
    .full      (history_full)
  );

  // pattern stage (c0)
  always_ff @(posedge clk) begin
    if (reset || init) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= loop_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_valid_q) begin
      out_pol <= loop_pol_q;
      out_tie_valid <= normal;
      out_long_run <= long_run;
      out_tie <= tie[31:16-FRAC_BITS];
      out_pattern <= pattern;
      out_table_update <= normal && history_full;
      out_ts_valid <= loop_ts_valid_q;
      out_stamp <= loop_stamp_q;
    end
  end

  assign slot_free = !loop_valid_q;
  assign busy = loop_valid_q || out_valid;

endmodule
