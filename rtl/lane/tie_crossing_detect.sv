module tie_crossing_detect (
  input  logic         clk,
  input  logic         reset,
  input  logic         arm_clear,
  input  logic         restart_clear,
  input  logic [11:0]  thr_lo,
  input  logic [11:0]  thr_hi,
  input  logic         read_ready,
  input  logic         queue_room,
  input  logic [103:0] read_data,
  input  logic         select_free,
  input  logic         gap_restart,
  output logic         read_enable,
  output logic         word_move,
  output logic         word_busy,
  output logic [7:0]   word_sequence,
  output logic [95:0]  word_data,
  output logic [7:0]   crossing_mask,
  output logic [7:0]   crossing_high,
  output logic         crossing_more,
  output logic         crossing_restart,
  output logic [2:0]   word_release,
  output logic [2:0]   dropped_inc
);

  logic        word_valid_q;
  logic [95:0] word_q;
  logic [7:0]  sequence_q;
  logic        state_known_q;
  logic        state_level_q;
  logic        restart_pending_q;
  logic [10:0] quiet_words_q;
  logic [2:0]  dropped_q;

  logic [7:0]       sample_high;
  logic [7:0]       sample_decided;
  logic [7:0]       prefix_decided [4];
  logic [7:0]       prefix_level [4];
  logic             known_in;
  logic [7:0]       known_before;
  logic [7:0]       level_before;
  logic [7:0]       crossing;
  logic [3:0]       crossing_count;
  logic             known_out;
  logic             level_out;
  logic             quiet;

  // stage A word register
  assign word_move = word_valid_q & select_free;
  assign read_enable = read_ready & queue_room & (!word_valid_q | word_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
    end else if (read_enable) begin
      word_valid_q <= 1'b1;
    end else if (word_move) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      word_q <= read_data[95:0];
      sequence_q <= read_data[103:96];
    end
  end

  // sample compares, the upper threshold taking precedence
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sample_high[i] = word_q[12*i +: 12] >= thr_hi;
      sample_decided[i] = sample_high[i] | (word_q[12*i +: 12] <= thr_lo);
    end
  end

  // parallel prefix of the last decided level
  assign prefix_decided[0] = sample_decided;
  assign prefix_level[0] = sample_high;

  for (genvar level = 0; level < 3; level++) begin : g_prefix
    for (genvar i = 0; i < 8; i++) begin : g_sample
      if (i >= (1 << level)) begin : g_combine
        assign prefix_decided[level+1][i] = prefix_decided[level][i] | prefix_decided[level][i-(1<<level)];
        assign prefix_level[level+1][i] = prefix_decided[level][i] ? prefix_level[level][i] : prefix_level[level][i-(1<<level)];
      end else begin : g_pass
        assign prefix_decided[level+1][i] = prefix_decided[level][i];
        assign prefix_level[level+1][i] = prefix_level[level][i];
      end
    end
  end

  // hysteresis state ahead of each sample
  assign known_in = state_known_q & !gap_restart;

  always_comb begin
    known_before[0] = known_in;
    level_before[0] = state_level_q;
    for (int i = 1; i < 8; i++) begin
      known_before[i] = known_in | prefix_decided[3][i-1];
      level_before[i] = prefix_decided[3][i-1] ? prefix_level[3][i-1] : state_level_q;
    end
  end

  assign crossing = sample_decided & known_before & (level_before ^ sample_high);
  assign known_out = known_in | prefix_decided[3][7];
  assign level_out = prefix_decided[3][7] ? prefix_level[3][7] : state_level_q;

  always_comb begin
    crossing_count = '0;
    for (int i = 0; i < 8; i++) begin
      crossing_count = crossing_count + 4'(crossing[i]);
    end
  end

  // carried state
  always_ff @(posedge clk) begin
    if (reset || arm_clear) begin
      state_known_q <= 1'b0;
      state_level_q <= 1'b0;
    end else if (word_move) begin
      state_known_q <= known_out;
      state_level_q <= level_out;
    end else if (restart_clear) begin
      state_known_q <= 1'b0;
    end
  end

  // quiet rule: 1024 words without a crossing make the next crossing a restart edge
  assign quiet = quiet_words_q[10];

  always_ff @(posedge clk) begin
    if (reset || arm_clear) begin
      restart_pending_q <= 1'b1;
      quiet_words_q <= '0;
    end else if (word_move) begin
      restart_pending_q <= (restart_pending_q | gap_restart) & (crossing_count == 4'd0);
      if (crossing_count != 4'd0) begin
        quiet_words_q <= '0;
      end else if (!quiet) begin
        quiet_words_q <= quiet_words_q + 11'd1;
      end
    end else if (restart_clear) begin
      restart_pending_q <= 1'b1;
      quiet_words_q <= '0;
    end
  end

  // crossings after the fourth are dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_q <= '0;
    end else if (word_move && crossing_count > 4'd4) begin
      dropped_q <= 3'(crossing_count - 4'd4);
    end else begin
      dropped_q <= '0;
    end
  end

  always_comb begin
    word_release = 3'd0;
    if (word_move) begin
      if (crossing_count < 4'd4) begin
        word_release = 3'(4'd4 - crossing_count);
      end
    end
  end

  assign word_busy = word_valid_q;
  assign word_sequence = sequence_q;
  assign word_data = word_q;
  assign crossing_mask = crossing;
  assign crossing_high = sample_high;
  assign crossing_more = crossing_count > 4'd2;
  assign crossing_restart = restart_pending_q | gap_restart | quiet;
  assign dropped_inc = dropped_q;

endmodule
