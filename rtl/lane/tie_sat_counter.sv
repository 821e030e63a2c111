module tie_sat_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [32:0] total;

  assign total = {1'b0, count} + 33'(step);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (total[32]) begin
      count <= '1;
    end else begin
      count <= total[31:0];
    end
  end

endmodule
