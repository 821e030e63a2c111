module tie_timestamp_word (
  input  logic        clk,
  input  logic        reset,
  input  logic        arm_clear,
  input  logic        restart_clear,
  input  logic        word_move,
  input  logic [7:0]  word_sequence,
  input  logic        strobe_pending,
  input  logic [47:0] epoch,
  output logic        gap_restart,
  output logic        strobe_take,
  output logic [47:0] word_report,
  output logic [12:0] word_local,
  output logic        word_ts_valid,
  output logic        ts_valid,
  output logic [7:0]  lost_words_inc
);

  logic [7:0]  last_sequence_q;
  logic [47:0] word_report_q;
  logic [12:0] word_local_q;
  logic        word_ts_valid_q;
  logic        ts_valid_q;
  logic [7:0]  lost_words_q;
  logic [7:0]  step;

  // step is one more than the words lost before this one
  assign step = word_sequence - last_sequence_q;
  assign gap_restart = step != 8'd1;
  assign strobe_take = word_move & strobe_pending;

  // only the low 13 bits of the local word count reach the loop time
  always_ff @(posedge clk) begin
    if (arm_clear) begin
      last_sequence_q <= 8'hFF;
      word_report_q <= '1;
      word_local_q <= '1;
    end else if (word_move) begin
      last_sequence_q <= word_sequence;
      word_local_q <= word_local_q + 13'(step);
      if (strobe_pending) begin
        word_report_q <= epoch;
      end else begin
        word_report_q <= word_report_q + 48'(step);
      end
    end else if (restart_clear) begin
      last_sequence_q <= 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm_clear) begin
      ts_valid_q <= 1'b0;
    end else if (strobe_take) begin
      ts_valid_q <= 1'b1;
    end else if (restart_clear) begin
      ts_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_move) begin
      word_ts_valid_q <= ts_valid_q | strobe_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_words_q <= '0;
    end else if (word_move) begin
      lost_words_q <= step - 8'd1;
    end else begin
      lost_words_q <= '0;
    end
  end

  assign word_report = word_report_q;
  assign word_local = word_local_q;
  assign word_ts_valid = word_ts_valid_q;
  assign ts_valid = ts_valid_q;
  assign lost_words_inc = lost_words_q;

endmodule
