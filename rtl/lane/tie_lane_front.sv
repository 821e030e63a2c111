module tie_lane_front
  import tie_pkg::*;
(
  input  logic                   adc_clk,
  input  logic                   adc_gclk,
  input  logic                   core_clk,
  input  logic                   core_gclk,
  input  logic                   adc_reset,
  input  logic                   core_reset,
  input  logic [95:0]            adc_data,
  input  logic                   timebase_start,
  input  logic [47:0]            timebase_epoch,
  input  logic                   arm_clear,
  input  logic                   adc_run,
  input  logic [11:0]            thr_lo,
  input  logic [11:0]            thr_hi,
  input  logic                   edge_hold,
  output logic                   adc_gate_enable,
  output logic                   adc_stopped,
  output logic                   adc_reset_seen,
  output logic                   front_empty,
  output logic                   edge_valid,
  output logic                   edge_pol,
  output logic                   edge_restart,
  output logic [31:0]            edge_time,
  output logic [50+FRAC_BITS:0]  edge_stamp,
  output logic                   edge_ts_valid,
  output logic                   ts_valid,
  output logic                   strobe_pending,
  output logic [7:0]             lost_words_inc,
  output logic [2:0]             dropped_inc
);

  localparam int STAMP_WIDTH = 51 + FRAC_BITS;
  localparam int RECORD_WIDTH = 3 + 13 + STAMP_WIDTH;

  logic                    run_request;
  logic                    run_active;
  logic                    word_offer;
  logic [7:0]              offer_sequence;
  logic [95:0]             offer_data;
  logic                    write_clear;
  logic                    read_hold;
  logic                    adc_reset_flag;
  logic                    core_reset_flag;
  logic                    restart_clear;
  logic                    read_ready;
  logic                    read_enable;
  logic                    fifo_empty;
  logic [103:0]            read_data;

  logic                    queue_room;
  logic                    queue_idle;
  logic                    select_free;
  logic                    gap_restart;
  logic                    word_move;
  logic [7:0]              word_sequence;
  logic [95:0]             word_data;
  logic [7:0]              crossing_mask;
  logic [7:0]              crossing_high;
  logic                    crossing_more;
  logic                    crossing_restart;
  logic [2:0]              word_release;
  logic                    detect_busy;

  logic [47:0]             epoch;
  logic                    strobe_take;
  logic [47:0]             word_report;
  logic [12:0]             word_local;
  logic                    word_ts_valid;

  logic [1:0]              slot_valid;
  logic [1:0]              slot_pol;
  logic                    slot_restart;
  logic [1:0][2:0]         slot_position;
  logic [1:0][11:0]        slot_sample;
  logic [1:0][11:0]        slot_previous;
  logic [47:0]             slot_word_report;
  logic [12:0]             slot_word_local;
  logic                    slot_ts_valid;

  logic [1:0]              result_valid;
  logic [1:0]              result_pol;
  logic                    result_restart;
  logic [1:0][2:0]         result_position;
  logic [1:0][FRAC_BITS-1:0] result_fraction;
  logic [47:0]             result_word_report;
  logic [12:0]             result_word_local;
  logic                    result_ts_valid;

  logic [1:0][STAMP_WIDTH-1:0]  stamp;
  logic [1:0][12:0]             local_word;
  logic [1:0][RECORD_WIDTH-1:0] record;
  logic [RECORD_WIDTH-1:0]      head;

  // adc side
  tie_capture u_capture (
    .adc_clk         (adc_clk),
    .adc_gclk        (adc_gclk),
    .adc_reset       (adc_reset),
    .adc_data        (adc_data),
    .run_request     (run_request),
    .core_reset_flag (core_reset_flag),
    .adc_reset_flag  (adc_reset_flag),
    .adc_gate_enable (adc_gate_enable),
    .run_active      (run_active),
    .word_offer      (word_offer),
    .word_sequence   (offer_sequence),
    .word_data       (offer_data),
    .write_clear     (write_clear)
  );

  tie_capture_control u_capture_control (
    .core_clk        (core_clk),
    .core_gclk       (core_gclk),
    .core_reset      (core_reset),
    .adc_reset_flag  (adc_reset_flag),
    .adc_run         (adc_run),
    .run_active      (run_active),
    .run_request     (run_request),
    .adc_stopped     (adc_stopped),
    .read_hold       (read_hold),
    .adc_reset_seen  (adc_reset_seen),
    .core_reset_flag (core_reset_flag)
  );

  tie_input_fifo u_input_fifo (
    .adc_clk     (adc_clk),
    .adc_gclk    (adc_gclk),
    .write_offer (word_offer),
    .write_data  ({offer_sequence, offer_data}),
    .write_clear (write_clear),
    .core_clk    (core_clk),
    .core_gclk   (core_gclk),
    .read_hold   (read_hold),
    .read_flush  (arm_clear),
    .read_enable (read_enable),
    .read_ready  (read_ready),
    .fifo_empty  (fifo_empty),
    .read_data   (read_data)
  );

  // detection
  tie_timebase u_timebase (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .timebase_start (timebase_start),
    .timebase_epoch (timebase_epoch),
    .strobe_take    (strobe_take),
    .strobe_pending (strobe_pending),
    .epoch          (epoch)
  );

  // an ADC reset restarts detection once the word in stage A has moved on
  assign restart_clear = adc_reset_seen & !detect_busy;

  tie_crossing_detect u_crossing_detect (
    .clk              (core_gclk),
    .reset            (core_reset),
    .arm_clear        (arm_clear),
    .restart_clear    (restart_clear),
    .thr_lo           (thr_lo),
    .thr_hi           (thr_hi),
    .read_ready       (read_ready),
    .queue_room       (queue_room),
    .read_data        (read_data),
    .select_free      (select_free),
    .gap_restart      (gap_restart),
    .read_enable      (read_enable),
    .word_move        (word_move),
    .word_busy        (detect_busy),
    .word_sequence    (word_sequence),
    .word_data        (word_data),
    .crossing_mask    (crossing_mask),
    .crossing_high    (crossing_high),
    .crossing_more    (crossing_more),
    .crossing_restart (crossing_restart),
    .word_release     (word_release),
    .dropped_inc      (dropped_inc)
  );

  tie_timestamp_word u_timestamp_word (
    .clk            (core_gclk),
    .reset          (core_reset),
    .arm_clear      (arm_clear),
    .restart_clear  (restart_clear),
    .word_move      (word_move),
    .word_sequence  (word_sequence),
    .strobe_pending (strobe_pending),
    .epoch          (epoch),
    .gap_restart    (gap_restart),
    .strobe_take    (strobe_take),
    .word_report    (word_report),
    .word_local     (word_local),
    .word_ts_valid  (word_ts_valid),
    .ts_valid       (ts_valid),
    .lost_words_inc (lost_words_inc)
  );

  tie_crossing_select u_crossing_select (
    .clk              (core_gclk),
    .reset            (core_reset),
    .word_move        (word_move),
    .word_data        (word_data),
    .crossing_mask    (crossing_mask),
    .crossing_high    (crossing_high),
    .crossing_more    (crossing_more),
    .crossing_restart (crossing_restart),
    .word_report      (word_report),
    .word_local       (word_local),
    .word_ts_valid    (word_ts_valid),
    .select_free      (select_free),
    .slot_valid       (slot_valid),
    .slot_pol         (slot_pol),
    .slot_restart     (slot_restart),
    .slot_position    (slot_position),
    .slot_sample      (slot_sample),
    .slot_previous    (slot_previous),
    .slot_word_report (slot_word_report),
    .slot_word_local  (slot_word_local),
    .slot_ts_valid    (slot_ts_valid)
  );

  // interpolation and timestamps
  tie_interp u_interp (
    .clk                (core_gclk),
    .reset              (core_reset),
    .thr_lo             (thr_lo),
    .thr_hi             (thr_hi),
    .slot_valid         (slot_valid),
    .slot_pol           (slot_pol),
    .slot_restart       (slot_restart),
    .slot_position      (slot_position),
    .slot_sample        (slot_sample),
    .slot_previous      (slot_previous),
    .slot_word_report   (slot_word_report),
    .slot_word_local    (slot_word_local),
    .slot_ts_valid      (slot_ts_valid),
    .result_valid       (result_valid),
    .result_pol         (result_pol),
    .result_restart     (result_restart),
    .result_position    (result_position),
    .result_fraction    (result_fraction),
    .result_word_report (result_word_report),
    .result_word_local  (result_word_local),
    .result_ts_valid    (result_ts_valid)
  );

  tie_timestamp u_timestamp (
    .position    (result_position),
    .fraction    (result_fraction),
    .word_report (result_word_report),
    .word_local  (result_word_local),
    .stamp       (stamp),
    .local_word  (local_word)
  );

  // edge records: pol, restart, ts_valid, local word, stamp
  assign record[0] = {result_pol[0], result_restart, result_ts_valid, local_word[0], stamp[0]};
  assign record[1] = {result_pol[1], 1'b0, result_ts_valid, local_word[1], stamp[1]};

  tie_edge_queue #(
    .RECORD_WIDTH (RECORD_WIDTH)
  ) u_edge_queue (
    .clk          (core_gclk),
    .reset        (core_reset),
    .write_valid  (result_valid),
    .write_record (record),
    .edge_hold    (edge_hold),
    .word_read    (read_enable),
    .word_release (word_release),
    .queue_room   (queue_room),
    .queue_idle   (queue_idle),
    .edge_valid   (edge_valid),
    .edge_record  (head)
  );

  assign edge_pol = head[RECORD_WIDTH-1];
  assign edge_restart = head[RECORD_WIDTH-2];
  assign edge_ts_valid = head[RECORD_WIDTH-3];
  assign edge_stamp = head[STAMP_WIDTH-1:0];
  assign edge_time = {head[STAMP_WIDTH+12:STAMP_WIDTH], head[FRAC_BITS+2:0], (16 - FRAC_BITS)'(0)};

  assign front_empty = fifo_empty & !detect_busy & queue_idle;

endmodule
