module tie_capture_control (
  input  logic core_clk,
  input  logic core_gclk,
  input  logic core_reset,
  input  logic adc_reset_flag,
  input  logic adc_run,
  input  logic run_active,
  output logic run_request,
  output logic adc_stopped,
  output logic read_hold,
  output logic adc_reset_seen,
  output logic core_reset_flag
);

  logic adc_reset_sync;
  logic run_active_sync;
  logic run_request_q;
  logic run_echo_q;
  logic core_reset_flag_q;

  // crossings into the core domain
  tie_sync2 u_adc_reset_sync (
    .clk (core_clk),
    .d   (adc_reset_flag),
    .q   (adc_reset_sync)
  );

  // registered copy of the reset-active term for the ADC side's synchronizer
  always_ff @(posedge core_clk) begin
    core_reset_flag_q <= core_reset;
  end

  assign core_reset_flag = core_reset_flag_q;

  tie_sync2 u_run_active_sync (
    .clk (core_clk),
    .d   (run_active),
    .q   (run_active_sync)
  );

  // The request stays high until the ADC side has answered, so a short run is never missed.
  // The echo is held one more cycle because the last write pointer crosses on its own
  // synchronizer and can arrive a cycle after the falling run.
  always_ff @(posedge core_gclk) begin
    if (core_reset) begin
      run_request_q <= 1'b0;
      run_echo_q <= 1'b0;
    end else begin
      run_request_q <= adc_run | (run_request_q & !run_active_sync);
      run_echo_q <= run_active_sync;
    end
  end

  assign run_request = run_request_q;
  assign adc_stopped = !adc_run & !run_request_q & !run_echo_q;
  assign read_hold = core_reset | adc_reset_sync;
  assign adc_reset_seen = adc_reset_sync;

endmodule
