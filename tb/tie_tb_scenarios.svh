  // scenarios on the bench's own waveforms

  int wave_start [8];

  task automatic set_wave(int n, real unit, real jitter, int short_every, int tie_limit_value);
    u_adc.unit_samples[n] = unit;
    u_adc.ramp_samples[n] = (unit < 3.0) ? 0.5 : 1.6;
    u_adc.jitter_samples[n] = jitter;
    u_adc.short_every[n] = short_every;
    u_adc.short_samples[n] = 2.0;
    u_adc.pattern[n] = u_adc.PATTERN_CLOCK;
    model[n] = new();
    model[n].unit_interval = int'(unit * 65536.0);
    model[n].tie_limit = tie_limit_value;
  endtask

  // arm with a strobe pending or not, wait out CLEAR, then start the waveform
  task automatic arm_and_start(int n, bit strobe_pending);
    arm(n);
    model[n].arm(strobe_pending);
    model[n].keep_history = 1;
    preamble(n);
    u_adc.start_wave(n);
    wave_start[n] = u_adc.index[n];
    model_fed[n] = wave_start[n];
  endtask

  // feed the model until it has taken as many edges as the lane
  task automatic sync_model(int n, string where);
    logic [31:0] count;
    lane_read(n, EDGE_COUNT, count);
    while (model[n].edge_count < count && model_fed[n] < u_adc.index[n]) feed_model(n, model_fed[n] + 1);
    if (model[n].edge_count != count) begin
      fail($sformatf("lane %0d %s: the lane took %0d edges, which ends inside a word (model %0d)", n, where, count,
                     model[n].edge_count));
    end
  endtask

  function automatic bit in_entry_history(int n, int pattern, logic [63:0] entry);
    if (entry == 0) return 1;
    foreach (model[n].entry_history[pattern][k]) if (model[n].entry_history[pattern][k] == entry) return 1;
    return 0;
  endfunction

  // disarm in mid-traffic with marks and edges in flight, re-arm, and strobes while disarmed and while tracking;
  // even lanes are disarmed mid-traffic and armed again later, odd lanes go quiet and are armed while draining
  task automatic test_arm_disarm();
    logic [31:0] status;
    logic [63:0] entry [8];
    logic [63:0] record;
    int first_beat [8];
    int p;

    watchdog_ns = 150000.0;
    // each lane its own gains, and a programmed unit interval a little off so that U must move
    for (int n = 0; n < 8; n++) begin
      set_wave(n, 3.99 - 0.01 * n, 0.08, 61 + 10 * n, ('h300 << F) >> 10);
      model[n].unit_interval = int'((3.994 - 0.01 * n) * 65536.0);
      model[n].kp = 3 + n % 3;
      model[n].ki = (n == 0) ? 14 : 6 + n % 4;
      configure(n, model[n]);
      first_beat[n] = 0;
      clear_offsets(n, (n % 2 == 0) ? 1 : 0);
    end
    global_write(MARK_CTRL, 64);

    // a disarm during CLEAR lets the clear finish, then the lane drains and is idle
    expect_mark_status(STANDBY, "idle before arming");
    arm(3);
    expect_not_standby("first read after arming");
    wait_core(20);
    disarm(3);
    wait_idle(3);
    read_status(3, status);
    if (status !== 32'h4) fail($sformatf("lane 3: STATUS 0x%08h after a disarm during CLEAR", status));
    wait_standby(1000, "lane 3 idle after a disarm during CLEAR");

    strobe(48'h1000);
    for (int n = 0; n < 8; n++) arm_and_start(n, 1'b1);
    wait_words(0, 400);

    // strobe with every loop tracking
    strobe(48'h20000);
    expect_not_standby("every lane armed");
    wait_words(0, 300);

    // odd lanes quiet, then disarm and arm again while they drain
    for (int n = 1; n < 8; n += 2) u_adc.set_mid(n);
    wait_words(1, 8);
    for (int n = 1; n < 8; n += 2) begin
      disarm(n);
      arm(n);
    end
    expect_not_standby("odd lanes armed while draining");

    // even lanes disarmed mid-traffic, each read in the first cycles after its disarm
    p = 'h55;
    for (int n = 0; n < 8; n += 2) begin
      disarm(n);
      read_table(n, p, entry[n]);
      read_ring(n, 5, record);
    end
    for (int n = 0; n < 8; n += 2) u_adc.set_mid(n);
    strobe(48'h300000);
    for (int n = 0; n < 8; n += 2) begin
      wait_idle(n);
      sync_model(n, "after disarm");
      if (!in_entry_history(n, p, entry[n])) begin
        fail($sformatf("lane %0d: entry %0d read after disarm gave 0x%016h", n, p, entry[n]));
      end
    end
    #1500;
    for (int n = 0; n < 8; n += 2) begin
      compare_with_model(n, "disarmed mid-traffic", 0);
      read_table(n, p, entry[n]);
      if (entry[n] !== model[n].table_entry[p]) begin
        fail($sformatf("lane %0d: entry %0d on the disarmed lane 0x%016h, expected 0x%016h", n, p, entry[n],
                       model[n].table_entry[p]));
      end
    end

    // odd lanes arm once their drain ends, with the strobe pending
    for (int n = 1; n < 8; n += 2) begin
      model[n].arm(1'b1);
      model[n].keep_history = 1;
    end
    for (int n = 1; n < 8; n += 2) wait_armed(n);
    #300;
    for (int n = 1; n < 8; n += 2) first_beat[n] = u_stream.beats[n].size();
    wait_words(1, 16);
    for (int n = 1; n < 8; n += 2) begin
      u_adc.start_wave(n);
      wave_start[n] = u_adc.index[n];
      model_fed[n] = wave_start[n];
    end

    // even lanes again: nothing of the first acquisition may come back
    for (int n = 0; n < 8; n += 2) begin
      first_beat[n] = u_stream.beats[n].size();
      clear_offsets(n, 0);
      arm_and_start(n, 1'b1);
    end
    wait_words(0, 300);

    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    wait_words(0, 40);
    for (int n = 0; n < 8; n++) disarm(n);
    expect_not_standby("every lane draining");
    for (int n = 0; n < 8; n++) wait_idle(n);
    wait_standby(3000, "every lane drained");
    #2000;
    for (int n = 0; n < 8; n++) begin
      sync_model(n, "at the end");
      compare_with_model(n, "after re-arming", first_beat[n]);
    end
    short_runs(0);
  endtask

  // Disarm a few cycles before and after CLEAR ends, on a signal of two crossings a word. A disarm during
  // CLEAR leaves no edge; a run that has started writes a few words, because the core holds the run
  // request until the ADC side has answered.
  task automatic short_runs(int n);
    int delays [8] = '{124, 126, 130, 130, 131, 131, 132, 133};
    logic [31:0] value;
    logic [31:0] edges;
    bit acknowledged;
    longint raised;
    realtime arm_ack;
    int apart;

    set_wave(n, 4.0, 0.05, 0, 'h3FFFF);
    configure(n, model[n]);
    u_adc.start_wave(n);
    foreach (delays[k]) begin
      @(posedge core_clk);
      #0.2;
      raised = core_cycles;
      u_reg.raise(1'b1, 16'((n << 12) | CTRL), 32'h1);
      u_reg.finish_raised(value, acknowledged);
      arm_ack = u_reg.last_ack_time;
      while (core_cycles < raised + delays[k]) @(posedge core_clk);
      #0.2;
      u_reg.raise(1'b1, 16'((n << 12) | CTRL), 32'h0);
      u_reg.finish_raised(value, acknowledged);
      apart = int'((u_reg.last_ack_time - arm_ack) / core_period);
      wait_idle(n);
      lane_read(n, EDGE_COUNT, edges);
      note($sformatf("lane %0d: disarm %0d cycles after arming, %0d edges", n, apart, edges));
      if (apart <= 126 && edges != 0) fail($sformatf("lane %0d: %0d edges after a disarm during CLEAR", n, edges));
      if (apart >= 130 && edges < 3) begin
        fail($sformatf("lane %0d: a disarm %0d cycles after arming took %0d edges, fewer than two words", n, apart,
                       edges));
      end
    end
    u_adc.set_mid(n);
  endtask

  // words of the burst run: A has four crossings, B none. Words wait in the input FIFO when the last A
  // pair arrives, so a word must wait while the one before it takes its second detection cycle.
  task automatic bursts(int n, int repeats);
    string pattern = "AAAAAAAABABABABABABABABABBBBBBBBAAAAAAAABBAABBBBBBBBBBBBBBBBBBBBB";
    int words;
    int first_beat;

    set_wave(n, 2.0, 0.0, 0, ('h40 << F) >> 10);
    model[n].unit_interval = 'h20000;
    configure(n, model[n]);
    global_write(MARK_CTRL, 64);
    words = repeats * pattern.len();
    for (int k = 0; k < words; k++) begin
      for (int i = 0; i < 8; i++) begin
        u_adc.file_words[n][k][12*i +: 12] = (pattern[k % pattern.len()] == "A" && i % 4 < 2) ? 12'hC00 : 12'h400;
      end
    end
    u_adc.file_length[n] = words;
    clear_offsets(n, 0);
    first_beat = u_stream.beats[n].size();
    arm(n);
    model[n].arm(1'b0);
    model[n].keep_history = 1;
    preamble(n);
    u_adc.start_file(n);
    wave_start[n] = u_adc.index[n];
    model_fed[n] = wave_start[n];
    wait_words(n, words + 20);
    disarm(n);
    wait_idle(n);
    #500;
    sync_model(n, "after the bursts");
    compare_with_model(n, "bursts", first_beat);
  endtask

  // words lost at a full input FIFO, and table reads at full edge load on every lane
  task automatic test_overload();
    logic [31:0] value;
    logic [31:0] lost [8];
    logic [31:0] taken [8];
    real longest;
    int crossings;

    watchdog_ns = 60000.0;
    for (int n = 0; n < 8; n++) begin
      set_wave(n, 4.0, 0.05, 0, 'h3FFFF);
      configure(n, model[n]);
    end
    strobe(48'h5_0000);
    for (int n = 0; n < 8; n++) arm_and_start(n, 1'b1);
    wait_words(0, 150);
    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    wait_words(0, 60);
    for (int n = 0; n < 8; n++) check_newest_records(n, 8, "before the overload");

    // four crossings a word, more than the loop can take
    for (int n = 0; n < 8; n++) begin
      u_adc.unit_samples[n] = 2.0;
      u_adc.ramp_samples[n] = 0.5;
      u_adc.jitter_samples[n] = 0.0;
      u_adc.start_wave(n);
    end
    wait_words(0, 40);
    longest = 0.0;
    for (int k = 0; k < 24; k++) begin
      lane_read(k % 8, TABLE_BASE + 8 * ((k % 2) ? 'h2A : 'h55), value);
      if (u_reg.last_latency_ns > longest) longest = u_reg.last_latency_ns;
      lane_read(k % 8, TABLE_BASE + 8 * ((k % 2) ? 'h2A : 'h55) + 4, value);
    end
    note($sformatf("longest table read at full edge load %0.1f ns (%0.1f core cycles)", longest,
                   longest / core_period));
    if (longest > 48.0 * core_period) fail($sformatf("table read waited %0.1f ns at full edge load", longest));
    wait_words(0, 100);

    // back to two edges a word
    for (int n = 0; n < 8; n++) begin
      u_adc.unit_samples[n] = 4.0;
      u_adc.ramp_samples[n] = 1.6;
      u_adc.jitter_samples[n] = 0.05;
      u_adc.start_wave(n);
    end
    wait_words(0, 150);
    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    wait_words(0, 60);

    for (int n = 0; n < 8; n++) begin
      check_newest_records(n, 48, "after the loss");
      lane_read(n, LOST_WORDS, lost[n]);
      lane_read(n, EDGE_COUNT, taken[n]);
      crossings = 0;
      foreach (catalogue[n].edge_word[k]) if (catalogue[n].edge_word[k] >= wave_start[n]) crossings++;
      note($sformatf("lane %0d: %0d words lost, %0d of %0d crossings taken", n, lost[n], taken[n], crossings));
      if (lost[n] == 0) fail($sformatf("lane %0d: no word counted lost at a full FIFO", n));
      if (crossings - int'(taken[n]) < 4 * int'(lost[n]) - 8 || crossings - int'(taken[n]) > 5 * int'(lost[n]) + 8) begin
        fail($sformatf("lane %0d: %0d crossings missing for %0d lost words of four crossings", n,
                       crossings - int'(taken[n]), lost[n]));
      end
    end
  endtask
