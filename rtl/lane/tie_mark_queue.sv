module tie_mark_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [60:0] beat,
  input  logic        mark_ready,
  output logic        mark_valid,
  output logic [60:0] mark_data,
  output logic        not_empty,
  output logic        dropped
);

  logic [60:0] entry_q [4];
  logic [1:0]  read_pointer_q;
  logic [1:0]  write_pointer_q;
  logic [2:0]  fill_q;
  logic        pop;
  logic        accept;
  logic        dropped_q;

  // a slot freed by this cycle's pop takes a new mark
  assign not_empty = (fill_q != 3'd0) || dropped_q;
  assign mark_valid = (fill_q != 3'd0) && !reset;
  assign pop = mark_valid && mark_ready;
  assign accept = push && ((fill_q != 3'd4) || pop);

  // the drop is counted a cycle later, off the path from mark_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= push && !accept;
    end
  end

  assign dropped = dropped_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= 2'd0;
      write_pointer_q <= 2'd0;
      fill_q <= 3'd0;
    end else begin
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (accept) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      fill_q <= fill_q + {2'd0, accept} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_q[write_pointer_q] <= beat;
    end
  end

  assign mark_data = entry_q[read_pointer_q];

endmodule
