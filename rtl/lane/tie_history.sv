module tie_history (
  input  logic       clk,
  input  logic       reset,
  input  logic       init,
  input  logic       valid,
  input  logic       restart,
  input  logic       long_run,
  input  logic       level,
  input  logic [5:0] run_above,
  output logic [6:0] pattern,
  output logic       full
);

  logic [6:0] history_q;
  logic [2:0] count_q;
  logic [2:0] shift;
  logic [6:0] fill;
  logic [3:0] count_sum;
  logic [2:0] count_next;

  // run length capped at seven, from the thermometer of the first compares
  always_comb begin
    shift = 3'd1;
    for (int m = 0; m < 6; m++) begin
      if (run_above[m]) begin
        shift = 3'd2 + 3'(m);
      end
    end
  end

  assign fill = level ? (7'h7F >> (3'd7 - shift)) : 7'h00;
  assign count_sum = {1'b0, count_q} + {1'b0, shift};

  always_comb begin
    if (restart) begin
      pattern = history_q;
      count_next = 3'd0;
    end else if (long_run) begin
      pattern = level ? 7'h7F : 7'h00;
      count_next = 3'd7;
    end else begin
      pattern = (history_q << shift) | fill;
      count_next = count_sum[3] ? 3'd7 : count_sum[2:0];
    end
  end

  assign full = (count_next == 3'd7);

  always_ff @(posedge clk) begin
    if (reset || init) begin
      history_q <= 7'd0;
      count_q <= 3'd0;
    end else if (valid) begin
      history_q <= pattern;
      count_q <= count_next;
    end
  end

endmodule
