module tie_crossing_select (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  word_move,
  input  logic [95:0]           word_data,
  input  logic [7:0]            crossing_mask,
  input  logic [7:0]            crossing_high,
  input  logic                  crossing_more,
  input  logic                  crossing_restart,
  input  logic [47:0]           word_report,
  input  logic [12:0]           word_local,
  input  logic                  word_ts_valid,
  output logic                  select_free,
  output logic [1:0]            slot_valid,
  output logic [1:0]            slot_pol,
  output logic                  slot_restart,
  output logic [1:0][2:0]       slot_position,
  output logic [1:0][11:0]      slot_sample,
  output logic [1:0][11:0]      slot_previous,
  output logic [47:0]           slot_word_report,
  output logic [12:0]           slot_word_local,
  output logic                  slot_ts_valid
);

  logic        select_valid_q;
  logic        select_more_q;
  logic        select_restart_q;
  logic [7:0]  select_mask_q;
  logic [7:0]  select_high_q;
  logic [95:0] select_word_q;
  logic [11:0] select_previous_q;

  logic [1:0][7:0] pick;
  logic [7:0]      remaining;
  logic [1:0]      slot_valid_q;
  logic [1:0]      slot_pol_q;
  logic            slot_restart_q;
  logic [1:0][2:0]  slot_position_q;
  logic [1:0][11:0] slot_sample_q;
  logic [1:0][11:0] slot_previous_q;
  logic [47:0]     slot_word_report_q;
  logic [12:0]     slot_word_local_q;
  logic            slot_ts_valid_q;
  logic [1:0][2:0]  pick_position;
  logic [1:0][11:0] pick_sample;
  logic [1:0][11:0] pick_previous;

  // stage B takes a word for one cycle, or two when it holds three or four crossings
  assign select_free = !select_valid_q | !select_more_q;

  // first two crossings left in the word
  assign pick[0] = select_mask_q & (~select_mask_q + 8'd1);
  assign remaining = select_mask_q & ~pick[0];
  assign pick[1] = remaining & (~remaining + 8'd1);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      pick_position[slot] = '0;
      pick_sample[slot] = '0;
      pick_previous[slot] = pick[slot][0] ? select_previous_q : 12'd0;
      for (int i = 0; i < 8; i++) begin
        if (pick[slot][i]) begin
          pick_position[slot] = pick_position[slot] | 3'(i);
          pick_sample[slot] = pick_sample[slot] | select_word_q[12*i +: 12];
        end
      end
      for (int i = 1; i < 8; i++) begin
        if (pick[slot][i]) begin
          pick_previous[slot] = pick_previous[slot] | select_word_q[12*(i-1) +: 12];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid_q <= 1'b0;
    end else if (word_move) begin
      select_valid_q <= |crossing_mask;
    end else if (!select_more_q) begin
      select_valid_q <= 1'b0;
    end
  end

  // the word is loaded on every move so that its last sample precedes the next word
  always_ff @(posedge clk) begin
    if (word_move) begin
      select_more_q <= crossing_more;
      select_restart_q <= crossing_restart;
      select_mask_q <= crossing_mask;
      select_high_q <= crossing_high;
      select_word_q <= word_data;
      select_previous_q <= select_word_q[95:84];
    end else if (select_valid_q) begin
      select_more_q <= 1'b0;
      select_restart_q <= 1'b0;
      select_mask_q <= remaining & ~pick[1];
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q[0] <= select_valid_q;
      slot_valid_q[1] <= select_valid_q & (|remaining);
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      slot_restart_q <= select_restart_q;
      slot_word_report_q <= word_report;
      slot_word_local_q <= word_local;
      slot_ts_valid_q <= word_ts_valid;
      for (int slot = 0; slot < 2; slot++) begin
        slot_pol_q[slot] <= |(pick[slot] & select_high_q);
        slot_position_q[slot] <= pick_position[slot];
        slot_sample_q[slot] <= pick_sample[slot];
        slot_previous_q[slot] <= pick_previous[slot];
      end
    end
  end

  assign slot_valid = slot_valid_q;
  assign slot_pol = slot_pol_q;
  assign slot_restart = slot_restart_q;
  assign slot_position = slot_position_q;
  assign slot_sample = slot_sample_q;
  assign slot_previous = slot_previous_q;
  assign slot_word_report = slot_word_report_q;
  assign slot_word_local = slot_word_local_q;
  assign slot_ts_valid = slot_ts_valid_q;

endmodule
