module tie_edge_queue
  import tie_pkg::*;
#(
  parameter int RECORD_WIDTH = 77
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [1:0]                   write_valid,
  input  logic [1:0][RECORD_WIDTH-1:0] write_record,
  input  logic                         edge_hold,
  input  logic                         word_read,
  input  logic [2:0]                   word_release,
  output logic                         queue_room,
  output logic                         queue_idle,
  output logic                         edge_valid,
  output logic [RECORD_WIDTH-1:0]      edge_record
);

  // Edges in flight stand in selection (four), the crossing slot, the divider input
  // register and each divider stage (two each). They get entries of their own, so that
  // 12 entries of backlog remain beside the four kept for a word in detection at every F.
  localparam int IN_FLIGHT = 8 + 2 * ((FRAC_BITS + 1) / 2);
  localparam int DEPTH = 16 + IN_FLIGHT;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [RECORD_WIDTH-1:0] entry_q [DEPTH];
  logic [COUNT_WIDTH-1:0]  count_q;
  logic [COUNT_WIDTH-1:0]  credit_q;
  logic                    pop;
  logic [COUNT_WIDTH-1:0]  base;

  // the head is entry 0, so the outputs come straight from flip-flops
  assign edge_valid = count_q != '0;
  assign pop = edge_valid & !edge_hold;
  assign base = count_q - COUNT_WIDTH'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid[0] && base == COUNT_WIDTH'(k)) begin
        entry_q[k] <= write_record[0];
      end else if (write_valid[1] && base + COUNT_WIDTH'(1) == COUNT_WIDTH'(k)) begin
        entry_q[k] <= write_record[1];
      end else if (pop && k < DEPTH - 1) begin
        entry_q[k] <= entry_q[(k + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_q - COUNT_WIDTH'(pop) + COUNT_WIDTH'(write_valid[0]) + COUNT_WIDTH'(write_valid[1]);
    end
  end

  // Credit counts queued edges, edges in flight and four for a word in detection.
  // A word is read only while four more fit.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + (word_read ? COUNT_WIDTH'(4) : '0) - COUNT_WIDTH'(word_release) - COUNT_WIDTH'(pop);
    end
  end

  assign queue_room = credit_q <= COUNT_WIDTH'(DEPTH - 4);
  assign queue_idle = credit_q == '0;
  assign edge_record = entry_q[0];

endmodule
