module tie_tb_adc #(
  parameter int HISTORY_WORDS = 65536,
  parameter int FILE_WORDS = 16384
) (
  output logic [7:0]       adc_clk,
  output logic [7:0][95:0] adc_data
);

  localparam int MODE_MID = 0;
  localparam int MODE_FILE = 1;
  localparam int MODE_WAVE = 2;

  localparam int PATTERN_CLOCK = 0;
  localparam int PATTERN_PRBS = 1;
  localparam int PATTERN_RUNS = 2;

  // stimulus settings, set by the bench between words
  int mode [8];
  int mid_level [8];
  int low_level [8];
  int high_level [8];
  real unit_samples [8];
  real ramp_samples [8];
  real jitter_samples [8];
  real rising_shift [8];
  int pattern [8];
  int short_every [8];
  real short_samples [8];
  int long_every [8];
  int long_units [8];

  // presented words
  logic [95:0] history [8][HISTORY_WORDS];
  int index [8];
  int file_start [8];
  int file_length [8];
  logic [95:0] file_words [8][FILE_WORDS];
  logic [95:0] load_buffer [FILE_WORDS];

  // waveform state
  real next_edge [8];
  real ideal_edge [8];
  int level [8];
  int transitions [8];
  int short_left [8];
  logic [6:0] prbs [8];
  int run_left [8];
  real period_ns [8];
  real phase_ns [8];

  initial begin
    for (int n = 0; n < 8; n++) begin
      mode[n] = MODE_MID;
      mid_level[n] = 'h800;
      low_level[n] = 'h200;
      high_level[n] = 'hE00;
      unit_samples[n] = 4.0;
      ramp_samples[n] = 1.6;
      jitter_samples[n] = 0.0;
      rising_shift[n] = 0.0;
      pattern[n] = PATTERN_CLOCK;
      short_every[n] = 0;
      short_samples[n] = 2.0;
      long_every[n] = 0;
      long_units[n] = 40;
      index[n] = 0;
      file_start[n] = 0;
      file_length[n] = 0;
      next_edge[n] = 0.0;
      ideal_edge[n] = 0.0;
      level[n] = 0;
      transitions[n] = 0;
      short_left[n] = 0;
      prbs[n] = 7'h5A + 7'(n);
      run_left[n] = 0;
      period_ns[n] = 2.56;
      phase_ns[n] = 0.29 * n + 0.07;
      adc_clk[n] = 1'b0;
      adc_data[n] = {8{12'h800}};
    end
  end

  function automatic int wave_sample(int n, real x);
    real start;
    real fraction;
    int from;
    int to;
    while (x >= next_edge[n] + ramp_samples[n] / 2.0) begin
      level[n] = 1 - level[n];
      advance_edge(n);
    end
    from = level[n] ? high_level[n] : low_level[n];
    to = level[n] ? low_level[n] : high_level[n];
    start = next_edge[n] - ramp_samples[n] / 2.0;
    if (x <= start) return from;
    fraction = (x - start) / ramp_samples[n];
    return from + int'($floor((to - from) * fraction));
  endfunction

  // place the next transition after the one just passed, jitter around an ideal grid
  function automatic void advance_edge(int n);
    real units;
    real jitter;
    int draw;
    units = 1.0;
    if (pattern[n] == PATTERN_PRBS) begin
      units = 0.0;
      do begin
        logic bit_now;
        bit_now = prbs[n][6];
        prbs[n] = {prbs[n][5:0], prbs[n][6] ^ prbs[n][5]};
        units = units + 1.0;
        if (bit_now != prbs[n][6]) break;
      end while (units < 7.0);
    end
    if (pattern[n] == PATTERN_RUNS && long_every[n] > 0 && transitions[n] % long_every[n] == long_every[n] - 1) begin
      units = long_units[n];
    end
    transitions[n]++;
    jitter = 0.0;
    if (jitter_samples[n] > 0.0) begin
      draw = $urandom % 2001;
      jitter = jitter_samples[n] * (draw - 1000) / 1000.0;
    end
    if (short_left[n] > 0) begin
      short_left[n]--;
      ideal_edge[n] = ideal_edge[n] + short_samples[n];
    end else if (short_every[n] > 0 && transitions[n] % short_every[n] == 0) begin
      short_left[n] = 1;
      ideal_edge[n] = ideal_edge[n] + short_samples[n];
    end else begin
      ideal_edge[n] = ideal_edge[n] + units * unit_samples[n];
    end
    next_edge[n] = ideal_edge[n] + jitter;

    // rising edges late by a fixed amount give patterns their own mean error
    if (level[n] == 0) next_edge[n] = next_edge[n] + rising_shift[n];
  endfunction

  function automatic logic [95:0] make_word(int n, int g);
    logic [95:0] word;
    int value;
    for (int i = 0; i < 8; i++) begin
      case (mode[n])
        MODE_FILE: value = 0;
        MODE_WAVE: value = wave_sample(n, 8.0 * g + i);
        default: value = mid_level[n];
      endcase
      if (value < 0) value = 0;
      if (value > 'hFFF) value = 'hFFF;
      word[12*i +: 12] = 12'(value);
    end
    if (mode[n] == MODE_FILE) begin
      if (g - file_start[n] < file_length[n]) begin
        word = file_words[n][g - file_start[n]];
      end else begin
        word = {8{12'(mid_level[n])}};
      end
    end
    return word;
  endfunction

  // clocks and data: each word is presented 0.4 ns after the edge that captures the one before
  for (genvar n = 0; n < 8; n++) begin : g_lane
    initial begin
      #(phase_ns[n]);
      forever begin
        adc_clk[n] = 1'b1;
        #(period_ns[n] / 2.0);
        adc_clk[n] = 1'b0;
        #(period_ns[n] / 2.0);
      end
    end

    always @(posedge adc_clk[n]) begin
      logic [95:0] word;
      #0.4;
      word = make_word(n, index[n]);
      if (index[n] < HISTORY_WORDS) history[n][index[n]] = word;
      adc_data[n] = word;
      index[n] = index[n] + 1;
    end
  end

  // control, used between words

  task automatic set_mid(int n);
    mode[n] = MODE_MID;
  endtask

  // start a waveform at the next word, low and steady for its first samples
  task automatic start_wave(int n);
    level[n] = 0;
    transitions[n] = 0;
    short_left[n] = 0;
    ideal_edge[n] = 8.0 * index[n] + 6.0 + unit_samples[n];
    next_edge[n] = ideal_edge[n] + rising_shift[n];
    mode[n] = MODE_WAVE;
  endtask

  task automatic load_file(int n, string path, int words);
    for (int k = 0; k < FILE_WORDS; k++) load_buffer[k] = {8{12'h800}};
    $readmemh(path, load_buffer, 0, words - 1);
    for (int k = 0; k < FILE_WORDS; k++) file_words[n][k] = load_buffer[k];
    file_length[n] = words;
  endtask

  task automatic start_file(int n);
    file_start[n] = index[n];
    mode[n] = MODE_FILE;
  endtask

endmodule
