  // test cases written by the reference model

  logic [31:0] case_meta [256];
  logic [31:0] case_params [MAX_PARAMS];
  logic [63:0] case_buffer [MAX_MARKS];
  logic [63:0] case_edges [40000];
  logic [31:0] case_buffer32 [8];
  logic [63:0] case_marks [8][$];
  logic [63:0] case_table [8][128];
  logic [63:0] case_ring [8][64];
  int case_ring_written [8];
  bit case_ring_frozen [8];
  logic [31:0] case_counters [8][6];
  int case_words;
  int case_mask;
  string case_folder;

  task automatic load_case(string name);
    case_folder = {"tests/cases/", name};
    foreach (case_meta[k]) case_meta[k] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/meta.hex"}, case_meta);
    $readmemh({case_folder, "/params.hex"}, case_params);
    case_words = case_meta[0];
    case_mask = case_meta[17];
    if (case_words <= 0 || case_words > u_adc.FILE_WORDS) fail($sformatf("case %s: %0d words", name, case_words));
    if (case_meta[18] != F) fail($sformatf("case %s written for FRAC_BITS %0d, design has %0d", name, case_meta[18], F));
    for (int n = 0; n < 8; n++) begin
      int marks;
      u_adc.load_file(n, $sformatf("%s/lane%0d_adc.hex", case_folder, n), case_words);
      marks = case_meta[9 + n];
      case_marks[n].delete();
      if (marks > MAX_MARKS) fail($sformatf("case %s lane %0d: %0d marks", name, n, marks));
      if (marks > 0) begin
        $readmemh($sformatf("%s/lane%0d_marks.hex", case_folder, n), case_buffer, 0, marks - 1);
        for (int k = 0; k < marks; k++) case_marks[n].push_back(case_buffer[k]);
      end
      $readmemh($sformatf("%s/lane%0d_table.hex", case_folder, n), case_buffer, 0, 127);
      for (int k = 0; k < 128; k++) case_table[n][k] = case_buffer[k];
      $readmemh($sformatf("%s/lane%0d_ring.hex", case_folder, n), case_buffer, 0, 65);
      case_ring_frozen[n] = case_buffer[0][0];
      case_ring_written[n] = case_buffer[1];
      for (int k = 0; k < 64; k++) case_ring[n][k] = case_buffer[2 + k];
      $readmemh($sformatf("%s/lane%0d_counters.hex", case_folder, n), case_buffer32, 0, 5);
      for (int k = 0; k < 6; k++) case_counters[n][k] = case_buffer32[k];
    end
  endtask

  // register settings of the case, mirrored into the bench's own model
  task automatic write_case_params();
    for (int k = 0; k + 1 < MAX_PARAMS; k += 2) begin
      logic [31:0] address;
      logic [31:0] data;
      address = case_params[k];
      data = case_params[k + 1];
      if (address === 32'hFFFF_FFFF) break;
      u_reg.write(address[15:0], data);
      if (address[15:12] < 8) model[address[15:12]].write_register(address[11:0], data);
    end
  endtask

  // strobe while disarmed, arm, mid-level preamble, then the case's words
  task automatic start_case();
    strobe(0);
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        arm(n);
        model[n].arm(1'b1);
        model_fed[n] = 0;
      end
    end
    for (int n = 0; n < 8; n++) if (case_mask[n]) wait_armed(n);
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        wait_words(n, 4);
        u_adc.start_file(n);
      end
    end
  endtask

  task automatic wait_case_end();
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        while (u_adc.index[n] < u_adc.file_start[n] + case_words + 32) wait_words(n, 1);
      end
    end
  endtask

  task automatic wait_marks(real limit_ns);
    realtime start;
    int expected;
    int received;
    start = $realtime;
    expected = 0;
    for (int n = 0; n < 8; n++) expected += case_marks[n].size();
    forever begin
      received = 0;
      for (int n = 0; n < 8; n++) received += u_stream.beats[n].size();
      if (received >= expected || $realtime - start > limit_ns) break;
      #50;
    end
  endtask

  // the bench's own model on the case's words, as a second opinion on the expected files
  function automatic void cross_check_model(int n);
    tie_tb_lane_model m;
    int differences;
    m = model[n];
    for (int g = 0; g < case_words; g++) m.word(u_adc.file_words[n][g]);
    differences = 0;
    if (m.edge_count != case_counters[n][0] || m.dropped_crossings != case_counters[n][2]
        || m.mark_count != case_counters[n][3] || m.clipped_count != case_counters[n][4]
        || m.long_run_count != case_counters[n][5]) differences++;
    for (int p = 0; p < 128; p++) if (m.table_entry[p] != case_table[n][p]) differences++;
    for (int k = 0; k < case_ring_written[n] && k < 64; k++) if (m.ring[k] != case_ring[n][k]) differences++;
    if (m.marks.size() != case_marks[n].size()) differences++;
    else foreach (m.marks[k]) if (m.marks[k] != case_marks[n][k][60:0]) differences++;
    if (differences != 0 && case_meta[1 + n] <= 40000) begin
      $readmemh($sformatf("%s/lane%0d_edges.hex", case_folder, n), case_edges, 0, case_meta[1 + n] - 1);
      foreach (m.edges[k]) begin
        if (k < case_meta[1 + n] && m.edges[k] != case_edges[k]) begin
          note($sformatf("lane %0d: first differing record is edge %0d, 0x%016h against 0x%016h", n, k, m.edges[k],
                         case_edges[k]));
          break;
        end
      end
    end
    if (differences != 0) begin
      note($sformatf("lane %0d: the bench's model differs from the expected files in %0d items (edges %0d/%0d, marks %0d/%0d, clipped %0d/%0d, long runs %0d/%0d)",
                     n, differences, m.edge_count, case_counters[n][0], m.mark_count, case_counters[n][3],
                     m.clipped_count, case_counters[n][4], m.long_run_count, case_counters[n][5]));
    end
  endfunction

  task automatic compare_case_lane(int n, string where);
    compare_lane(n, where, case_counters[n], case_table[n], case_ring[n], case_ring_written[n],
                 case_ring_frozen[n], case_meta[35 + n], case_marks[n], 0);
  endtask

  task automatic finish_case(real mark_wait_ns);
    wait_case_end();
    for (int n = 0; n < 8; n++) if (case_mask[n]) disarm(n);
    for (int n = 0; n < 8; n++) if (case_mask[n]) wait_idle(n);
    wait_marks(mark_wait_ns);
  endtask

  task automatic test_case_plain(string name);
    load_case(name);
    write_case_params();
    start_case();
    finish_case(4000.0);
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        cross_check_model(n);
        compare_case_lane(n, name);
      end
    end
  endtask

  // the case offers 2.5 edges a word, more than the loop takes at the nominal ADC rate, so its lane runs
  // from a slower ADC clock: the case is about entries frozen at 4,095, not throughput
  task automatic test_saturation();
    for (int n = 0; n < 8; n++) u_adc.period_ns[n] = 3.0;
    test_case_plain("saturation");
  endtask

  // sustained load on every lane, with the throughput, loss and power windows
  task automatic test_workload();
    logic [31:0] first_count [8];
    logic [31:0] last_count [8];
    realtime first_time [8];
    realtime last_time [8];
    int first_word [8];
    real load;
    real slowest;
    longint lost;
    realtime window_start;
    realtime window_end;
    logic [31:0] value;

    watchdog_ns = 120000.0;
    load_case("workload");
    write_case_params();
    start_case();

    // throughput window over at least 8,192 words of every lane
    for (int n = 0; n < 8; n++) while (u_adc.index[n] < u_adc.file_start[n] + 100) wait_words(n, 1);
    for (int n = 0; n < 8; n++) begin
      lane_read(n, EDGE_COUNT, first_count[n]);
      first_time[n] = $realtime;
      first_word[n] = u_adc.index[n];
    end
    window_start = first_time[0];
    for (int n = 0; n < 8; n++) begin
      while (u_adc.index[n] < first_word[n] + 8200) wait_words(n, 1);
      lane_read(n, EDGE_COUNT, last_count[n]);
      last_time[n] = $realtime;
      if (u_adc.index[n] > u_adc.file_start[n] + case_words) fail("throughput window reaches past the case's words");
    end
    window_end = last_time[7];
    slowest = 1000.0;
    for (int n = 0; n < 8; n++) begin
      load = 100.0 * (last_count[n] - first_count[n]) / ((last_time[n] - first_time[n]) / core_period);
      note($sformatf("lane %0d: %0d edges in %0d words, %0.2f%% of core cycles", n, last_count[n] - first_count[n],
                     u_adc.index[n] - first_word[n], load));
      if (load < slowest) slowest = load;
    end
    $display("FIGURE load_start_ns %0.1f", window_start);
    $display("FIGURE load_end_ns %0.1f", window_end);
    $display("FIGURE edge_load_pct %0.2f", slowest);

    finish_case(4000.0);

    // disarmed, clocks running, no accesses, and the ADCs still converting a live signal
    for (int n = 0; n < 8; n++) u_adc.start_wave(n);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #2000;
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    lost = 0;
    for (int n = 0; n < 8; n++) begin
      lane_read(n, EDGE_COUNT, value);
      lost += (case_meta[1 + n] > value) ? case_meta[1 + n] - value : value - case_meta[1 + n];
      lane_read(n, LOST_WORDS, value);
      lost += (value > case_counters[n][1]) ? value - case_counters[n][1] : case_counters[n][1] - value;
      lane_read(n, DROPPED_CROSSINGS, value);
      lost += (value > case_counters[n][2]) ? value - case_counters[n][2] : case_counters[n][2] - value;
    end
    $display("FIGURE lost_edges %0d", lost);
    if (lost != 0) fail($sformatf("%0d edges lost", lost));

    for (int n = 0; n < 8; n++) begin
      cross_check_model(n);
      compare_case_lane(n, "workload");
    end
  endtask

  // both lists full with the stream stalled: lanes drop and count marks, edges are never lost
  task automatic test_limits_marks();
    logic [31:0] value;
    logic [31:0] dropped;
    bit stalled_seen;
    watchdog_ns = 60000.0;
    load_case("limits_marks");
    write_case_params();
    u_stream.ready_mode = u_stream.READY_LOW;
    start_case();

    stalled_seen = 0;
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        while (u_adc.index[n] < u_adc.file_start[n] + case_words + 32) begin
          global_read(MARK_STATUS, value);
          if (value[0] && value[1] && value[2]) stalled_seen = 1;
          if (value[3]) fail($sformatf("MARK_STATUS 0x%08h shows standby with lanes armed", value));
          wait_words(n, 20);
        end
      end
    end
    if (!stalled_seen) fail("MARK_STATUS never showed both lists with the stream and the merger stalled");
    if (u_stream.beat_count != 0) fail("beats taken while mark_tready was low");
    for (int n = 0; n < 8; n++) if (case_mask[n]) disarm(n);
    #500;
    u_stream.ready_mode = u_stream.READY_RANDOM;
    for (int n = 0; n < 8; n++) if (case_mask[n]) wait_idle(n);
    #3000;
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #2000;

    dropped = 0;
    for (int n = 0; n < 8; n++) begin
      lane_read(n, MARKS_DROPPED, value);
      dropped += value;
    end
    if (dropped == 0) fail("no lane dropped a mark with both lists held by a stalled stream");
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n]) begin
        cross_check_model(n);
        compare_case_lane(n, "limits_marks");
      end
    end

    // release the frozen rings
    for (int n = 0; n < 8; n++) begin
      if (case_mask[n] && case_ring_frozen[n]) begin
        lane_write(n, RING_CTRL, 1);
        read_status(n, value);
        if (value[4] !== 1'b0) fail($sformatf("lane %0d: ring still frozen after RING_CTRL.release", n));
        if (value[13:8] !== case_meta[35 + n][13:8]) fail($sformatf("lane %0d: ring_wptr moved at release", n));
      end
    end
  endtask

  // table reads straddling updates of busy patterns and ring reads, both mid-traffic
  task automatic test_table_read();
    int lane;
    int patterns;
    int busiest [8];
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;
    logic [63:0] record;
    int last_index [128];
    int reads;

    watchdog_ns = 60000.0;
    load_case("table_read");
    lane = case_meta[43];
    patterns = case_meta[44];
    for (int k = 0; k < patterns && k < 8; k++) busiest[k] = case_meta[45 + k];
    write_case_params();
    model[lane].keep_history = 1;
    start_case();
    for (int g = 0; g < case_words; g++) model[lane].word(u_adc.file_words[lane][g]);
    foreach (last_index[p]) last_index[p] = -1;

    reads = 0;
    while (u_adc.index[lane] < u_adc.file_start[lane] + case_words - 60) begin
      int p;
      int slot;
      int found;
      p = busiest[reads % patterns];

      // the halves of one entry, some 25 core cycles apart
      lane_read(lane, TABLE_BASE + 8 * p, low);
      wait_core(25);
      lane_read(lane, TABLE_BASE + 8 * p + 4, high);
      entry = {high, low};
      found = (entry == 0) ? 0 : -1;
      for (int k = 0; k < model[lane].entry_history[p].size() && found < 0; k++) begin
        if (model[lane].entry_history[p][k] == entry) found = k + 1;
      end
      if (found < 0) begin
        fail($sformatf("lane %0d: two-word read of entry %0d gave 0x%016h, never a state of that entry", lane, p,
                       entry));
      end else if (found < last_index[p]) begin
        fail($sformatf("lane %0d: entry %0d read older than an earlier read", lane, p));
      end else begin
        last_index[p] = found;
      end

      // a ring slot that the loop keeps writing
      slot = $urandom % 64;
      read_ring(lane, slot, record);
      found = 0;
      foreach (model[lane].slot_history[slot][k]) begin
        logic [63:0] candidate;
        longint unsigned difference;
        candidate = model[lane].slot_history[slot][k];
        difference = (longint'(record[33:0]) - longint'(candidate[33:0])) & ((longint'(1) << 34) - 1);
        if (record[63:34] == candidate[63:34] && difference % (longint'(8) << F) == 0
            && (!ring_offset_known[lane] || difference == ring_offset[lane])) found = 1;
      end
      if (!found && record != 0) begin
        fail($sformatf("lane %0d: ring slot %0d read mid-traffic gave 0x%016h, never written there", lane, slot,
                       record));
      end
      reads++;
    end
    note($sformatf("%0d two-word table reads and ring reads mid-traffic", reads));
    if (reads < 10) fail("too few reads mid-traffic");

    // reads in the first cycle after disarm, then on the disarmed lane
    wait_case_end();
    disarm(lane);
    read_table(lane, busiest[0], entry);
    if (entry !== case_table[lane][busiest[0]]) begin
      fail($sformatf("lane %0d: entry %0d read right after disarm 0x%016h, expected 0x%016h", lane, busiest[0],
                     entry, case_table[lane][busiest[0]]));
    end
    read_ring(lane, 0, record);
    void'(ring_match(lane, record, case_ring[lane][0], "ring slot 0 right after disarm"));
    wait_idle(lane);
    wait_marks(3000.0);
    model[lane].keep_history = 0;
    compare_case_lane(lane, "table_read");
  endtask
