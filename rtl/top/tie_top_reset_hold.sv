module tie_top_reset_hold (
  input  logic clk,
  input  logic rst_n,
  output logic reset_active,
  output logic reset_flag
);

  logic [3:0] hold_count;
  logic       reset_flag_q;

  // hold for eight cycles after release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd8;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // asserts with the asynchronous reset, before any clock edge
  assign reset_active = !rst_n | (hold_count != 4'd0);

  // registered copy for the other domain's synchronizer
  always_ff @(posedge clk) begin
    reset_flag_q <= reset_active;
  end

  assign reset_flag = reset_flag_q;

endmodule
