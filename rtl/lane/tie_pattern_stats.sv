module tie_pattern_stats
  import tie_pkg::*;
#(
  localparam int STAMP_WIDTH = FRAC_BITS + 42
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   init,
  input  logic                   edge_valid,
  input  logic                   edge_update,
  input  logic [6:0]             edge_pattern,
  input  logic [15+FRAC_BITS:0]  edge_tie,
  input  logic                   edge_tie_valid,
  input  logic                   edge_pol,
  input  logic                   edge_ts_valid,
  input  logic [STAMP_WIDTH-1:0] edge_stamp,
  input  logic [3:0]             tie_scale,
  input  logic [17:0]            tie_limit,
  input  logic [9:0]             ddj_limit,
  input  logic [11:0]            ddj_min_count,
  input  logic                   clear_active,
  input  logic [6:0]             clear_index,
  input  logic                   read_issue,
  input  logic [6:0]             read_index,
  output logic                   read_valid,
  output logic [63:0]            read_entry,
  output logic                   pt_ren,
  output logic [6:0]             pt_raddr,
  input  logic [63:0]            pt_rdata,
  output logic                   pt_wen,
  output logic [6:0]             pt_waddr,
  output logic [63:0]            pt_wdata,
  output logic                   clipped_step,
  output logic                   tie_clipped,
  output logic                   busy,
  output logic                   record_valid,
  output logic                   record_pol,
  output logic                   record_tie_valid,
  output logic                   record_ts_valid,
  output logic                   record_tie_mark,
  output logic                   record_ddj_mark,
  output logic [6:0]             record_pattern,
  output logic [17:0]            record_tie,
  output logic [STAMP_WIDTH-1:0] record_stamp
);

  localparam int PAYLOAD_WIDTH = STAMP_WIDTH + 22;

  // c0: table read token beside the pattern register
  logic                     c0_read_q;
  logic [6:0]               c0_read_index_q;

  logic [17:0]              tie_report;
  logic                     limit_mark;
  logic [9:0]               tie_scaled;
  logic                     clipped;

  // c1
  logic                     c1_valid_q;
  logic                     c1_update_q;
  logic                     c1_read_q;
  logic [6:0]               c1_pattern_q;
  logic [9:0]               c1_tie_q;
  logic                     c1_clipped_q;
  logic                     c2_clipped_q;
  logic [PAYLOAD_WIDTH-1:0] c1_payload_q;

  // c2
  logic                     c2_valid_q;
  logic                     c2_update_q;
  logic                     c2_read_q;
  logic [6:0]               c2_pattern_q;
  logic [9:0]               c2_tie_q;
  logic [18:0]              c2_square_q;
  logic [63:0]              c2_rdata_q;
  logic [PAYLOAD_WIDTH-1:0] c2_payload_q;

  // c3
  logic                     c3_valid_q;
  logic                     c3_forward_q;
  logic                     c3_write_q;
  logic                     c3_applied_q;
  logic [6:0]               c3_pattern_q;
  logic [63:0]              c3_entry_q;
  logic [PAYLOAD_WIDTH-1:0] c3_payload_q;

  // c4
  logic                     c4_valid_q;
  logic                     c4_forward_q;
  logic                     c4_check_q;
  logic [6:0]               c4_pattern_q;
  logic [63:0]              c4_entry_q;
  logic [21:0]              c4_bound_q;
  logic [21:0]              c4_magnitude_q;
  logic [PAYLOAD_WIDTH-1:0] c4_payload_q;

  // c5
  logic                     c5_valid_q;
  logic                     c5_forward_q;
  logic                     c5_ddj_mark_q;
  logic [6:0]               c5_pattern_q;
  logic [63:0]              c5_entry_q;
  logic [PAYLOAD_WIDTH-1:0] c5_payload_q;

  logic [18:0]              square;
  logic [63:0]              entry_old;
  logic                     frozen;
  logic                     apply;
  logic [11:0]              count_new;
  logic [21:0]              sum_new;
  logic [29:0]              sumsq_new;
  logic [63:0]              entry_new;
  logic [21:0]              bound;
  logic [21:0]              magnitude;

  // c0: read token and read address
  always_ff @(posedge clk) begin
    if (reset) begin
      c0_read_q <= 1'b0;
    end else begin
      c0_read_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      c0_read_index_q <= read_index;
    end
  end

  always_ff @(negedge clk) begin
    if (reset) begin
      pt_ren <= 1'b0;
    end else begin
      pt_ren <= c0_read_q || (edge_valid && edge_update);
    end
  end

  always_ff @(negedge clk) begin
    pt_raddr <= c0_read_q ? c0_read_index_q : edge_pattern;
  end

  // c0 to c1: scaled tie and limit
  tie_error_scale u_scale (
    .tie_fine   (edge_tie),
    .tie_valid  (edge_tie_valid),
    .scale      (tie_scale),
    .limit      (tie_limit),
    .tie_report (tie_report),
    .limit_mark (limit_mark),
    .tie_scaled (tie_scaled),
    .clipped    (clipped)
  );

  always_ff @(posedge clk) begin
    if (reset || init) begin
      c1_valid_q <= 1'b0;
      c1_update_q <= 1'b0;
      c1_read_q <= 1'b0;
    end else begin
      c1_valid_q <= edge_valid;
      c1_update_q <= edge_valid && edge_update;
      c1_read_q <= c0_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid || c0_read_q) begin
      c1_pattern_q <= c0_read_q ? c0_read_index_q : edge_pattern;
      c1_tie_q <= tie_scaled;
      c1_clipped_q <= clipped;
      c1_payload_q <= {edge_pol, edge_tie_valid, edge_ts_valid, limit_mark, tie_report, edge_stamp};
    end
  end

  // clipping counts only for edges that change their entry
  assign clipped_step = apply && c2_clipped_q;

  always_ff @(posedge clk) begin
    if (reset || init) begin
      tie_clipped <= 1'b0;
    end else if (clipped_step) begin
      tie_clipped <= 1'b1;
    end
  end

  // c1 to c2: square, macro read data
  assign square = 19'($signed(c1_tie_q) * $signed(c1_tie_q));

  always_ff @(posedge clk) begin
    if (reset || init) begin
      c2_valid_q <= 1'b0;
      c2_update_q <= 1'b0;
      c2_read_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid_q;
      c2_update_q <= c1_update_q;
      c2_read_q <= c1_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid_q || c1_read_q) begin
      c2_pattern_q <= c1_pattern_q;
      c2_tie_q <= c1_tie_q;
      c2_clipped_q <= c1_clipped_q;
      c2_square_q <= square;
      c2_payload_q <= c1_payload_q;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_update_q || c1_read_q) begin
      c2_rdata_q <= pt_rdata;
    end
  end

  // c2 to c3: forward from the three updates the macro has not returned
  always_comb begin
    if (c3_forward_q && (c3_pattern_q == c2_pattern_q)) begin
      entry_old = c3_entry_q;
    end else if (c4_forward_q && (c4_pattern_q == c2_pattern_q)) begin
      entry_old = c4_entry_q;
    end else if (c5_forward_q && (c5_pattern_q == c2_pattern_q)) begin
      entry_old = c5_entry_q;
    end else begin
      entry_old = c2_rdata_q;
    end
  end

  // update; an entry at count 4095 is frozen
  assign frozen = (entry_old[63:52] == 12'hFFF);
  assign apply = c2_update_q && !frozen;
  assign count_new = entry_old[63:52] + 12'd1;
  assign sum_new = entry_old[51:30] + {{12{c2_tie_q[9]}}, c2_tie_q};
  assign sumsq_new = entry_old[29:0] + {11'd0, c2_square_q};
  assign entry_new = apply ? {count_new, sum_new, sumsq_new} : entry_old;

  assign read_valid = c2_read_q;
  assign read_entry = entry_old;

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid_q <= 1'b0;
      c3_forward_q <= 1'b0;
      c3_write_q <= 1'b0;
      c3_applied_q <= 1'b0;
    end else begin
      c3_valid_q <= c2_valid_q && !init;
      c3_forward_q <= clear_active || (c2_update_q && !init);
      c3_write_q <= clear_active || (apply && !init);
      c3_applied_q <= apply && !init;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      c3_pattern_q <= clear_index;
      c3_entry_q <= 64'd0;
    end else if (c2_valid_q) begin
      c3_pattern_q <= c2_pattern_q;
      c3_entry_q <= entry_new;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid_q) begin
      c3_payload_q <= c2_payload_q;
    end
  end

  // write port
  always_ff @(negedge clk) begin
    if (reset) begin
      pt_wen <= 1'b0;
    end else begin
      pt_wen <= c3_write_q;
    end
  end

  always_ff @(negedge clk) begin
    pt_waddr <= c3_pattern_q;
    pt_wdata <= c3_entry_q;
  end

  // c3 to c4: DDJ bound limit x count and |sum|
  assign bound = 22'(ddj_limit * c3_entry_q[63:52]);
  assign magnitude = c3_entry_q[51] ? (22'd0 - c3_entry_q[51:30]) : c3_entry_q[51:30];

  always_ff @(posedge clk) begin
    if (reset || init) begin
      c4_valid_q <= 1'b0;
      c4_check_q <= 1'b0;
    end else begin
      c4_valid_q <= c3_valid_q;
      c4_check_q <= c3_applied_q && (c3_entry_q[63:52] > ddj_min_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c4_forward_q <= 1'b0;
    end else begin
      c4_forward_q <= c3_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    c4_pattern_q <= c3_pattern_q;
    c4_entry_q <= c3_entry_q;
    if (c3_applied_q) begin
      c4_bound_q <= bound;
      c4_magnitude_q <= magnitude;
    end
    if (c3_valid_q) begin
      c4_payload_q <= c3_payload_q;
    end
  end

  // c4 to c5: DDJ compare
  always_ff @(posedge clk) begin
    if (reset || init) begin
      c5_valid_q <= 1'b0;
      c5_ddj_mark_q <= 1'b0;
    end else begin
      c5_valid_q <= c4_valid_q;
      c5_ddj_mark_q <= c4_check_q && (c4_magnitude_q > c4_bound_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c5_forward_q <= 1'b0;
    end else begin
      c5_forward_q <= c4_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    c5_pattern_q <= c4_pattern_q;
    c5_entry_q <= c4_entry_q;
    if (c4_valid_q) begin
      c5_payload_q <= c4_payload_q;
    end
  end

  // edge record at c5
  assign record_valid = c5_valid_q;
  assign record_pol = c5_payload_q[PAYLOAD_WIDTH-1];
  assign record_tie_valid = c5_payload_q[PAYLOAD_WIDTH-2];
  assign record_ts_valid = c5_payload_q[PAYLOAD_WIDTH-3];
  assign record_tie_mark = c5_payload_q[PAYLOAD_WIDTH-4];
  assign record_ddj_mark = c5_ddj_mark_q;
  assign record_pattern = c5_pattern_q;
  assign record_tie = c5_payload_q[STAMP_WIDTH +: 18];
  assign record_stamp = c5_payload_q[STAMP_WIDTH-1:0];

  assign busy = c0_read_q
             || c1_valid_q
             || c1_read_q
             || c2_valid_q
             || c2_read_q
             || c3_valid_q
             || c3_write_q
             || c4_valid_q
             || c5_valid_q;

endmodule
