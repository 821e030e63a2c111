module tie_timestamp
  import tie_pkg::*;
(
  input  logic [1:0][2:0]           position,
  input  logic [1:0][FRAC_BITS-1:0] fraction,
  input  logic [47:0]               word_report,
  input  logic [12:0]               word_local,
  output logic [1:0][50+FRAC_BITS:0] stamp,
  output logic [1:0][12:0]          local_word
);

  logic [47:0] word_report_before;
  logic [12:0] word_local_before;
  logic [1:0]  nonzero;
  logic [1:0]  borrow;

  // a nonzero fraction at sample 0 borrows from the word number
  assign word_report_before = word_report - 48'd1;
  assign word_local_before = word_local - 13'd1;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      nonzero[slot] = |fraction[slot];
      borrow[slot] = nonzero[slot] & (position[slot] == 3'd0);
      stamp[slot] = {borrow[slot] ? word_report_before : word_report,
                     position[slot] - 3'(nonzero[slot]),
                     ~fraction[slot] + FRAC_BITS'(1)};
      local_word[slot] = borrow[slot] ? word_local_before : word_local;
    end
  end

endmodule
