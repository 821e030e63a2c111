module tie_capture (
  input  logic        adc_clk,
  input  logic        adc_gclk,
  input  logic        adc_reset,
  input  logic [95:0] adc_data,
  input  logic        run_request,
  input  logic        core_reset_flag,
  output logic        adc_reset_flag,
  output logic        adc_gate_enable,
  output logic        run_active,
  output logic        word_offer,
  output logic [7:0]  word_sequence,
  output logic [95:0] word_data,
  output logic        write_clear
);

  logic        run_sync;
  logic        core_reset_sync;
  logic        adc_blocked;
  logic        run_hold_q;
  logic        adc_reset_q;
  logic        adc_reset_flag_q;
  logic [95:0] capture_q;
  logic [7:0]  sequence_q;

  // crossings into the adc domain
  tie_sync2 u_run_sync (
    .clk (adc_clk),
    .d   (run_request),
    .q   (run_sync)
  );

  tie_sync2 u_core_reset_sync (
    .clk (adc_clk),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  // registered copy of the reset-active term for the core side's synchronizer
  always_ff @(posedge adc_clk) begin
    adc_reset_flag_q <= adc_reset;
  end

  assign adc_reset_flag = adc_reset_flag_q;

  assign adc_blocked = adc_reset | core_reset_sync;

  // capture register holds a word of the run
  always_ff @(posedge adc_clk) begin
    if (adc_blocked) begin
      run_hold_q <= 1'b0;
    end else begin
      run_hold_q <= run_sync;
    end
  end

  // the gate stays open one edge after the run ends to write the last word
  assign adc_gate_enable = run_sync | run_hold_q | adc_blocked;

  always_ff @(posedge adc_gclk) begin
    capture_q <= adc_data;
  end

  // sequence of every offered word, refused ones included
  always_ff @(posedge adc_gclk) begin
    if (adc_blocked || !run_hold_q) begin
      sequence_q <= '0;
    end else begin
      sequence_q <= sequence_q + 8'd1;
    end
  end

  // An ADC reset freezes the write pointer for its first edge and clears it from the second,
  // so the core sees the reset before the pointer jumps.
  always_ff @(posedge adc_gclk) begin
    adc_reset_q <= adc_reset;
  end

  assign write_clear = core_reset_sync | (adc_reset & adc_reset_q);
  assign word_offer = run_hold_q & !adc_blocked;
  assign word_sequence = sequence_q;
  assign word_data = capture_q;
  assign run_active = run_hold_q;

endmodule
