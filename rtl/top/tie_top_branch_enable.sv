module tie_top_branch_enable (
  input  logic clk,
  input  logic reset,
  input  logic wake,
  output logic awake,
  output logic enable
);

  logic wake_q;

  // A wake term opens the branch for the next edge but one and holds it open one cycle
  // longer: a lane that is armed again while it drains passes one idle cycle between its
  // drain and its clear, with no term of its own in that cycle.
  always_ff @(posedge clk) begin
    wake_q <= wake;
    awake <= wake | wake_q;
  end

  // the reset-active term asserts without a clock edge and opens the branch at once
  assign enable = awake | reset;

endmodule
