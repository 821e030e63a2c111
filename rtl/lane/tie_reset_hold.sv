module tie_reset_hold (
  input  logic clk,
  input  logic rst_n,
  output logic reset_active
);

  logic [3:0] hold_count_q;

  // reset-active stays high for eight cycles after release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= 4'd8;
    end else if (hold_count_q != 4'd0) begin
      hold_count_q <= hold_count_q - 4'd1;
    end
  end

  assign reset_active = !rst_n || (hold_count_q != 4'd0);

endmodule
