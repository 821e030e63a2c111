module tie_lane
  import tie_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [95:0] adc_data,
  output logic        pt_clk_en,
  output logic        pt_ren,
  output logic [6:0]  pt_raddr,
  input  logic [63:0] pt_rdata,
  output logic        pt_wen,
  output logic [6:0]  pt_waddr,
  output logic [63:0] pt_wdata,
  output logic        ring_clk_en,
  output logic        ring_ren,
  output logic [5:0]  ring_raddr,
  input  logic [63:0] ring_rdata,
  output logic        ring_wen,
  output logic [5:0]  ring_waddr,
  output logic [63:0] ring_wdata,
  output logic        mark_valid,
  input  logic        mark_ready,
  output logic [60:0] mark_data,
  output logic        mark_active,
  input  logic        cfg_req,
  input  logic        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int STAMP_WIDTH = 51 + FRAC_BITS;
  localparam int KEPT_WIDTH = FRAC_BITS + 42;

  logic                   core_rst_sync_n;
  logic                   adc_rst_sync_n;
  logic                   core_reset;
  logic                   adc_reset;
  logic                   core_gate_enable;
  logic                   adc_gate_enable;
  logic                   core_gclk;
  logic                   adc_gclk;

  logic                   arm;
  logic [11:0]            thr_lo;
  logic [11:0]            thr_hi;
  logic [23:0]            unit_interval;
  logic [3:0]             kp;
  logic [4:0]             ki;
  logic [17:0]            tie_limit;
  logic [9:0]             ddj_limit;
  logic [11:0]            ddj_min_count;
  logic [3:0]             tie_scale;
  logic                   release_freeze;
  logic [13:0]            status;

  logic                   arm_clear;
  logic                   clear_active;
  logic [6:0]             clear_index;
  logic                   adc_run;
  logic                   table_in_use;
  logic                   status_armed;
  logic                   status_draining;
  logic                   status_idle;
  logic                   status_clearing;

  logic                   adc_stopped;
  logic                   adc_reset_seen;
  logic                   front_empty;
  logic                   edge_valid;
  logic                   edge_hold;
  logic                   edge_pol;
  logic                   edge_restart;
  logic [31:0]            edge_time;
  // the loop keeps the stamp modulo 2^(F+42), enough for the ring and the mark beat
  // verilator lint_off UNUSEDSIGNAL
  logic [STAMP_WIDTH-1:0] edge_stamp;
  // verilator lint_on UNUSEDSIGNAL
  logic                   edge_ts_valid;
  logic                   ts_valid;
  logic                   strobe_pending;
  logic [7:0]             lost_words_inc;
  logic [2:0]             dropped_inc;

  logic                   slot_free;
  logic                   loop_busy;
  logic                   loop_valid;
  logic                   loop_pol;
  logic                   loop_tie_valid;
  logic                   loop_long_run;
  logic [15+FRAC_BITS:0]  loop_tie;
  logic [6:0]             loop_pattern;
  logic                   loop_table_update;
  logic                   loop_ts_valid;
  logic [KEPT_WIDTH-1:0]  loop_stamp;

  logic                   table_read_pending;
  logic                   table_read_issue;
  logic [6:0]             table_read_index;
  logic                   table_read_valid;
  logic [63:0]            table_read_entry;
  logic                   ring_read_pending;
  logic                   ring_read_issue;
  logic [5:0]             ring_read_index;
  logic                   ring_read_capture;

  logic                   clipped_step;
  logic                   tie_clipped;
  logic                   stats_busy;
  logic                   record_valid;
  logic                   record_pol;
  logic                   record_tie_valid;
  logic                   record_ts_valid;
  logic                   record_tie_mark;
  logic                   record_ddj_mark;
  logic [6:0]             record_pattern;
  logic [17:0]            record_tie;
  logic [KEPT_WIDTH-1:0]  record_stamp;
  logic                   record_mark;
  logic [63:0]            ring_record;
  logic [60:0]            mark_beat;

  logic                   ring_frozen;
  logic [5:0]             ring_write_pointer;
  logic                   ring_busy;
  logic                   mark_pending;
  logic                   mark_dropped;

  logic [31:0]            edge_count;
  logic [31:0]            lost_words;
  logic [31:0]            dropped_crossings;
  logic [31:0]            mark_count;
  logic [31:0]            marks_dropped;
  logic [31:0]            clipped_count;
  logic [31:0]            long_run_count;

  // resets
  tie_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  tie_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .arst_n    (adc_rst_n),
    .test_mode (test_mode),
    .rst_n     (adc_rst_sync_n)
  );

  tie_reset_hold u_core_reset_hold (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .reset_active (core_reset)
  );

  tie_reset_hold u_adc_reset_hold (
    .clk          (adc_clk),
    .rst_n        (adc_rst_sync_n),
    .reset_active (adc_reset)
  );

  // branch clock gates
  tie_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  tie_clock_gate u_adc_gate (
    .clk         (adc_clk),
    .enable      (adc_gate_enable),
    .test_enable (scan_en),
    .gclk        (adc_gclk)
  );

  // registers and control, ungated
  tie_lane_regs u_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr[11:2]),
    .cfg_wdata          (cfg_wdata[27:0]),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .arm                (arm),
    .thr_lo             (thr_lo),
    .thr_hi             (thr_hi),
    .unit_interval      (unit_interval),
    .kp                 (kp),
    .ki                 (ki),
    .tie_limit          (tie_limit),
    .ddj_limit          (ddj_limit),
    .ddj_min_count      (ddj_min_count),
    .tie_scale          (tie_scale),
    .release_freeze     (release_freeze),
    .status             (status),
    .edge_count         (edge_count),
    .lost_words         (lost_words),
    .dropped_crossings  (dropped_crossings),
    .mark_count         (mark_count),
    .marks_dropped      (marks_dropped),
    .clipped_count      (clipped_count),
    .long_run_count     (long_run_count),
    .table_in_use       (table_in_use),
    .clearing           (clear_active),
    .slot_free          (slot_free),
    .table_read_pending (table_read_pending),
    .table_read_issue   (table_read_issue),
    .table_read_index   (table_read_index),
    .table_read_valid   (table_read_valid),
    .table_read_entry   (table_read_entry),
    .edge_hold          (edge_hold),
    .ring_read_pending  (ring_read_pending),
    .ring_read_issue    (ring_read_issue),
    .ring_read_index    (ring_read_index),
    .ring_read_capture  (ring_read_capture),
    .ring_rdata         (ring_rdata)
  );

  tie_lane_control u_control (
    .clk                (core_clk),
    .reset              (core_reset),
    .arm                (arm),
    .adc_stopped        (adc_stopped),
    .adc_reset_seen     (adc_reset_seen),
    .front_empty        (front_empty),
    .back_busy          (loop_busy || stats_busy || ring_busy),
    .mark_pending       (mark_pending),
    .table_read_pending (table_read_pending),
    .ring_read_pending  (ring_read_pending),
    .release_freeze     (release_freeze),
    .arm_clear          (arm_clear),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .adc_run            (adc_run),
    .table_in_use       (table_in_use),
    .status_armed       (status_armed),
    .status_draining    (status_draining),
    .status_idle        (status_idle),
    .status_clearing    (status_clearing),
    .mark_active        (mark_active),
    .core_gate_enable   (core_gate_enable),
    .table_gate_enable  (pt_clk_en),
    .ring_gate_enable   (ring_clk_en)
  );

  assign status = {ring_write_pointer,
                   strobe_pending,
                   tie_clipped,
                   ts_valid,
                   ring_frozen,
                   status_clearing,
                   status_idle,
                   status_draining,
                   status_armed};

  // capture, detection, interpolation, edge queue
  tie_lane_front u_front (
    .adc_clk         (adc_clk),
    .adc_gclk        (adc_gclk),
    .core_clk        (core_clk),
    .core_gclk       (core_gclk),
    .adc_reset       (adc_reset),
    .core_reset      (core_reset),
    .adc_data        (adc_data),
    .timebase_start  (timebase_start),
    .timebase_epoch  (timebase_epoch),
    .arm_clear       (arm_clear),
    .adc_run         (adc_run),
    .thr_lo          (thr_lo),
    .thr_hi          (thr_hi),
    .edge_hold       (edge_hold),
    .adc_gate_enable (adc_gate_enable),
    .adc_stopped     (adc_stopped),
    .adc_reset_seen  (adc_reset_seen),
    .front_empty     (front_empty),
    .edge_valid      (edge_valid),
    .edge_pol        (edge_pol),
    .edge_restart    (edge_restart),
    .edge_time       (edge_time),
    .edge_stamp      (edge_stamp),
    .edge_ts_valid   (edge_ts_valid),
    .ts_valid        (ts_valid),
    .strobe_pending  (strobe_pending),
    .lost_words_inc  (lost_words_inc),
    .dropped_inc     (dropped_inc)
  );

  // tracking loop and bit history
  tie_loop u_loop (
    .clk              (core_gclk),
    .reset            (core_reset),
    .init             (arm_clear),
    .edge_take        (edge_valid && !edge_hold),
    .edge_pol         (edge_pol),
    .edge_restart     (edge_restart),
    .edge_time        (edge_time),
    .edge_stamp       (edge_stamp[KEPT_WIDTH-1:0]),
    .edge_ts_valid    (edge_ts_valid),
    .unit_interval    (unit_interval),
    .kp               (kp),
    .ki               (ki),
    .slot_free        (slot_free),
    .busy             (loop_busy),
    .out_valid        (loop_valid),
    .out_pol          (loop_pol),
    .out_tie_valid    (loop_tie_valid),
    .out_long_run     (loop_long_run),
    .out_tie          (loop_tie),
    .out_pattern      (loop_pattern),
    .out_table_update (loop_table_update),
    .out_ts_valid     (loop_ts_valid),
    .out_stamp        (loop_stamp)
  );

  // pattern statistics and limits
  tie_pattern_stats u_stats (
    .clk              (core_gclk),
    .reset            (core_reset),
    .init             (arm_clear),
    .edge_valid       (loop_valid),
    .edge_update      (loop_table_update),
    .edge_pattern     (loop_pattern),
    .edge_tie         (loop_tie),
    .edge_tie_valid   (loop_tie_valid),
    .edge_pol         (loop_pol),
    .edge_ts_valid    (loop_ts_valid),
    .edge_stamp       (loop_stamp),
    .tie_scale        (tie_scale),
    .tie_limit        (tie_limit),
    .ddj_limit        (ddj_limit),
    .ddj_min_count    (ddj_min_count),
    .clear_active     (clear_active),
    .clear_index      (clear_index),
    .read_issue       (table_read_issue),
    .read_index       (table_read_index),
    .read_valid       (table_read_valid),
    .read_entry       (table_read_entry),
    .pt_ren           (pt_ren),
    .pt_raddr         (pt_raddr),
    .pt_rdata         (pt_rdata),
    .pt_wen           (pt_wen),
    .pt_waddr         (pt_waddr),
    .pt_wdata         (pt_wdata),
    .clipped_step     (clipped_step),
    .tie_clipped      (tie_clipped),
    .busy             (stats_busy),
    .record_valid     (record_valid),
    .record_pol       (record_pol),
    .record_tie_valid (record_tie_valid),
    .record_ts_valid  (record_ts_valid),
    .record_tie_mark  (record_tie_mark),
    .record_ddj_mark  (record_ddj_mark),
    .record_pattern   (record_pattern),
    .record_tie       (record_tie),
    .record_stamp     (record_stamp)
  );

  // edge record and mark beat
  assign record_mark = record_tie_mark || record_ddj_mark;

  assign ring_record = {record_pol,
                        record_tie_valid,
                        record_ts_valid,
                        record_tie_mark,
                        record_ddj_mark,
                        record_pattern,
                        record_tie,
                        record_stamp[33:0]};

  assign mark_beat = {record_tie_mark,
                      record_ddj_mark,
                      record_ts_valid,
                      record_pol,
                      record_pattern,
                      record_stamp[FRAC_BITS+41:FRAC_BITS-8]};

  tie_edge_ring u_ring (
    .clk            (core_gclk),
    .reset          (core_reset),
    .init           (arm_clear),
    .record_valid   (record_valid),
    .record_mark    (record_mark),
    .record         (ring_record),
    .release_freeze (release_freeze),
    .read_issue     (ring_read_issue),
    .read_index     (ring_read_index),
    .read_capture   (ring_read_capture),
    .ring_ren       (ring_ren),
    .ring_raddr     (ring_raddr),
    .ring_wen       (ring_wen),
    .ring_waddr     (ring_waddr),
    .ring_wdata     (ring_wdata),
    .frozen         (ring_frozen),
    .write_pointer  (ring_write_pointer),
    .busy           (ring_busy)
  );

  tie_mark_queue u_marks (
    .clk        (core_gclk),
    .reset      (core_reset),
    .push       (record_valid && record_mark),
    .beat       (mark_beat),
    .mark_ready (mark_ready),
    .mark_valid (mark_valid),
    .mark_data  (mark_data),
    .not_empty  (mark_pending),
    .dropped    (mark_dropped)
  );

  // counters, cleared at arming
  tie_sat_counter u_edge_count (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (loop_valid),
    .count (edge_count)
  );

  tie_sat_counter #(
    .STEP_WIDTH (8)
  ) u_lost_words (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (lost_words_inc),
    .count (lost_words)
  );

  tie_sat_counter #(
    .STEP_WIDTH (3)
  ) u_dropped_crossings (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (dropped_inc),
    .count (dropped_crossings)
  );

  tie_sat_counter u_mark_count (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (record_valid && record_mark),
    .count (mark_count)
  );

  tie_sat_counter u_marks_dropped (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (mark_dropped),
    .count (marks_dropped)
  );

  tie_sat_counter u_clipped_count (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (clipped_step),
    .count (clipped_count)
  );

  tie_sat_counter u_long_run_count (
    .clk   (core_gclk),
    .reset (core_reset),
    .clear (arm_clear),
    .step  (loop_valid && loop_long_run),
    .count (long_run_count)
  );

  assign scan_out = 4'd0;

endmodule
