module tie_lane_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       arm,
  input  logic       adc_stopped,
  input  logic       adc_reset_seen,
  input  logic       front_empty,
  input  logic       back_busy,
  input  logic       mark_pending,
  input  logic       table_read_pending,
  input  logic       ring_read_pending,
  input  logic       release_freeze,
  output logic       arm_clear,
  output logic       clear_active,
  output logic [6:0] clear_index,
  output logic       adc_run,
  output logic       table_in_use,
  output logic       status_armed,
  output logic       status_draining,
  output logic       status_idle,
  output logic       status_clearing,
  output logic       mark_active,
  output logic       core_gate_enable,
  output logic       table_gate_enable,
  output logic       ring_gate_enable
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t     state_q;
  logic [6:0] clear_index_q;
  logic       drain_done;
  logic       adc_reset_seen_q;
  logic       adc_reset_rise;

  assign drain_done = adc_stopped
                   && front_empty
                   && !back_busy
                   && !mark_pending
                   && !table_read_pending
                   && !ring_read_pending;

  // arm, clear, run, drain
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      clear_index_q <= 7'd0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (arm) begin
            state_q <= STATE_CLEAR;
          end
          clear_index_q <= 7'd0;
        end
        STATE_CLEAR: begin
          clear_index_q <= clear_index_q + 7'd1;
          // a disarm during the clear lets the clear finish, then drains
          if (clear_index_q == 7'd127) begin
            state_q <= arm ? STATE_RUN : STATE_DRAIN;
          end
        end
        STATE_RUN: begin
          if (!arm) begin
            state_q <= STATE_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign clear_active = (state_q == STATE_CLEAR);
  assign clear_index = clear_index_q;
  assign arm_clear = clear_active && (clear_index_q == 7'd0);
  assign adc_run = (state_q == STATE_RUN);
  assign table_in_use = (state_q == STATE_RUN) || (state_q == STATE_DRAIN);

  // status
  assign status_armed = arm && (state_q != STATE_DRAIN);
  assign status_draining = (state_q == STATE_DRAIN);
  assign status_idle = (state_q == STATE_IDLE);
  assign status_clearing = clear_active;
  assign mark_active = (state_q != STATE_IDLE);

  // The synchronized ADC reset opens the core gate for one cycle as it rises. On an idle lane
  // the read pointer and the detection state must clear with the write pointer, or the next
  // access reads stale words, and a reset held low for long must not keep the gate open.
  always_ff @(posedge clk) begin
    adc_reset_seen_q <= adc_reset_seen;
  end

  assign adc_reset_rise = adc_reset_seen && !adc_reset_seen_q;

  // clock gate enables
  assign core_gate_enable = (state_q != STATE_IDLE)
                         || mark_pending
                         || table_read_pending
                         || ring_read_pending
                         || release_freeze
                         || reset
                         || adc_reset_rise;
  // The arm bit keeps both enables high in the idle cycle before a clear (after an arming
  // write, or after a drain that held one), so that the top sees a wake term in every cycle
  // from the drain to the clear. In every other state it adds nothing.
  assign table_gate_enable = (state_q != STATE_IDLE) || arm || table_read_pending || reset;
  assign ring_gate_enable = (state_q != STATE_IDLE) || arm || ring_read_pending || reset;

endmodule
