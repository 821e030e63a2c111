package tie_tb_model_pkg;

  localparam int F = tie_pkg::FRAC_BITS;
  localparam int STAMP_BITS = 51 + F;

  // per-edge reference of one lane, written from the specification's sections on
  // detection, interpolation, timestamps, the loop, the pattern table, limits and marks
  class tie_tb_lane_model;

    int unsigned thr_lo = 'h700;
    int unsigned thr_hi = 'h900;
    int unsigned unit_interval = 'h040000;
    int unsigned kp = 4;
    int unsigned ki = 10;
    int unsigned tie_limit = 'h3FFFF;
    int unsigned ddj_limit = 'h3FF;
    int unsigned ddj_min = 'hFFF;
    int unsigned tie_scale = 0;

    bit known;
    bit level;
    int prev_sample;
    longint unsigned w_local;
    bit have_crossing;
    longint unsigned last_crossing_word;
    bit restart_pending;
    bit ts_valid;
    longint unsigned offset;

    bit [31:0] p;
    bit [23:0] u;
    bit [31:0] e1;
    bit loop_valid;
    bit [6:0] history;
    int count_history;

    bit [63:0] table_entry [128];
    bit [63:0] ring [64];
    int ring_wptr;
    int ring_written;
    bit ring_frozen;

    int unsigned edge_count;
    int unsigned lost_words;
    int unsigned dropped_crossings;
    int unsigned mark_count;
    int unsigned clipped_count;
    int unsigned long_run_count;
    bit tie_clipped;

    bit [63:0] edges [$];
    bit [60:0] marks [$];
    longint unsigned edge_word [$];
    longint unsigned stamps [$];

    // values each table entry and ring slot held, for reads that meet updates
    bit keep_history;
    bit [63:0] entry_history [128][$];
    bit [63:0] slot_history [64][$];

    // register writes as the lane decodes them
    function void write_register(int unsigned offset_address, int unsigned data);
      case (offset_address)
        'h008: begin
          thr_lo = data & 'hFFF;
          thr_hi = (data >> 16) & 'hFFF;
        end
        'h00C: unit_interval = data & 'hFFFFFF;
        'h010: begin
          kp = data & 'hF;
          ki = (data >> 8) & 'h1F;
        end
        'h014: tie_limit = data & 'h3FFFF;
        'h018: begin
          ddj_limit = data & 'h3FF;
          ddj_min = (data >> 16) & 'hFFF;
        end
        'h01C: tie_scale = data & 'hF;
        'h020: if (data & 1) ring_frozen = 0;
        default: ;
      endcase
    endfunction

    function void arm(bit strobe_pending);
      known = 0;
      level = 0;
      prev_sample = 0;
      w_local = 0;
      have_crossing = 0;
      last_crossing_word = 0;
      restart_pending = 0;
      ts_valid = strobe_pending;
      offset = 0;
      p = 0;
      u = unit_interval[23:0];
      e1 = 0;
      loop_valid = 0;
      history = 0;
      count_history = 0;
      foreach (table_entry[k]) table_entry[k] = 0;
      ring_wptr = 0;
      ring_written = 0;
      ring_frozen = 0;
      edge_count = 0;
      lost_words = 0;
      dropped_crossings = 0;
      mark_count = 0;
      clipped_count = 0;
      long_run_count = 0;
      tie_clipped = 0;
      edges.delete();
      marks.delete();
      edge_word.delete();
      stamps.delete();
      foreach (entry_history[k]) entry_history[k].delete();
      foreach (slot_history[k]) slot_history[k].delete();
    endfunction

    // clear the ring contents too, for comparisons that expect unwritten slots at zero
    function void clear_ring();
      foreach (ring[k]) ring[k] = 0;
    endfunction

    // words lost before the next word: the hysteresis and the loop restart
    function void gap(int unsigned words);
      w_local += words;
      lost_words += words;
      known = 0;
      restart_pending = 1;
      have_crossing = 0;
    endfunction

    static function int sample(bit [95:0] word, int i);
      return int'(word[12*i +: 12]);
    endfunction

    static function longint signed saturate(longint signed value, int bits);
      longint signed high;
      longint signed low;
      high = (longint'(1) << (bits - 1)) - 1;
      low = -(longint'(1) << (bits - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    function int unsigned fraction(int num, int den);
      longint unsigned q;
      if (den <= 0 || num >= den) return (1 << F) - 1;
      q = (longint'(num) << F) / longint'(den);
      if (q > (1 << F) - 1) q = (1 << F) - 1;
      return int'(q);
    endfunction

    function void word(bit [95:0] data);
      int crossings;
      int s;
      int previous;
      bit is_crossing;
      bit pol;
      int unsigned q;
      crossings = 0;
      for (int i = 0; i < 8; i++) begin
        s = sample(data, i);
        previous = (i == 0) ? prev_sample : sample(data, i - 1);
        is_crossing = 0;
        if (!known) begin
          if (s >= int'(thr_hi)) begin
            known = 1;
            level = 1;
          end else if (s <= int'(thr_lo)) begin
            known = 1;
            level = 0;
          end
        end else if (!level && s >= int'(thr_hi)) begin
          is_crossing = 1;
          pol = 1;
          level = 1;
          q = fraction(s - int'(thr_hi), s - previous);
        end else if (level && s <= int'(thr_lo)) begin
          is_crossing = 1;
          pol = 0;
          level = 0;
          q = fraction(int'(thr_lo) - s, previous - s);
        end
        if (is_crossing) begin
          crossings++;
          if (crossings > 4) begin
            dropped_crossings = saturate_add(dropped_crossings, 1);
          end else begin
            if (have_crossing && w_local >= last_crossing_word + 1025) restart_pending = 1;
            take_edge(pol, i, q);
          end
          have_crossing = 1;
          last_crossing_word = w_local;
        end
      end
      prev_sample = sample(data, 7);
      w_local++;
    endfunction

    static function int unsigned saturate_add(int unsigned a, int unsigned b);
      longint unsigned sum;
      sum = longint'(a) + longint'(b);
      return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : int'(sum);
    endfunction

    function void take_edge(bit pol, int i, int unsigned q);
      longint unsigned position;
      longint unsigned stamp;
      bit [31:0] t;
      bit [31:0] d;
      bit [31:0] ideal;
      bit [31:0] tie;
      longint unsigned threshold;
      longint signed u_next;
      int n;
      int k;
      bit tie_valid;
      bit lost;
      longint signed tie_f;
      longint signed tie18;
      longint signed scaled;
      longint signed tie10;
      bit [6:0] pattern;
      bit tie_mark;
      bit ddj_mark;
      bit [63:0] record;
      bit [60:0] beat;

      position = 8 * w_local + longint'(i);
      stamp = ((position + offset * 8) << F) - longint'(q);
      stamp &= (longint'(1) << STAMP_BITS) - 1;
      t = 32'((position << 16) - (longint'(q) << (16 - F)));

      tie_valid = 0;
      tie = 0;
      if (!loop_valid || restart_pending) begin
        p = t;
        e1 = 0;
        loop_valid = 1;
        restart_pending = 0;
        count_history = 0;
      end else begin
        d = t - p;
        threshold = 31 * longint'(u) + longint'(u >> 1);
        if (longint'(d) >= threshold) begin
          p = t;
          e1 = 0;
          history = pol ? 7'h00 : 7'h7F;
          count_history = 7;
          long_run_count = saturate_add(long_run_count, 1);
        end else begin
          n = 1;
          for (int m = 1; m <= 30; m++) begin
            if (longint'(d) >= m * longint'(u) + longint'(u >> 1)) n++;
          end
          ideal = p + 32'(n * longint'(u));
          tie = t - ideal;
          tie_valid = 1;
          p = ideal + 32'($signed(e1) >>> kp);
          u_next = longint'(u) + longint'($signed(e1) >>> ki);
          if (u_next < 'h020000) u_next = 'h020000;
          if (u_next > 'hFFFFFF) u_next = 'hFFFFFF;
          u = u_next[23:0];
          e1 = tie;
          k = (n < 7) ? n : 7;
          history = 7'((history << k) | (pol ? 0 : ((1 << k) - 1)));
          count_history = (count_history + n > 7) ? 7 : count_history + n;
        end
      end
      pattern = history;
      edge_count = saturate_add(edge_count, 1);

      tie_f = longint'($signed(tie)) >>> (16 - F);
      tie18 = tie_valid ? saturate(tie_f, 18) : 0;
      tie_mark = tie_valid && ((tie18 < 0 ? -tie18 : tie18) > longint'(tie_limit));

      // pattern statistics
      ddj_mark = 0;
      if (tie_valid && count_history == 7) begin
        bit [11:0] count;
        longint signed sum;
        longint unsigned sumsq;
        count = table_entry[pattern][63:52];
        sum = longint'($signed(table_entry[pattern][51:30]));
        sumsq = table_entry[pattern][29:0];
        if (count < 4095) begin
          scaled = (tie_scale == 0) ? tie_f : ((tie_f + (longint'(1) << (tie_scale - 1))) >>> tie_scale);
          tie10 = saturate(scaled, 10);
          if (scaled != tie10) begin
            clipped_count = saturate_add(clipped_count, 1);
            tie_clipped = 1;
          end
          count = count + 1;
          sum = sum + tie10;
          sumsq = sumsq + tie10 * tie10;
          table_entry[pattern] = {count, 22'(sum), 30'(sumsq)};
          if (keep_history) entry_history[pattern].push_back(table_entry[pattern]);
          if (count > ddj_min && (sum < 0 ? -sum : sum) > longint'(ddj_limit) * count) ddj_mark = 1;
        end
      end

      record = {pol, tie_valid, ts_valid, tie_mark, ddj_mark, pattern, 18'(tie18), 34'(stamp)};
      edges.push_back(record);
      edge_word.push_back(w_local);
      stamps.push_back(stamp);
      if (!ring_frozen) begin
        ring[ring_wptr] = record;
        if (keep_history) slot_history[ring_wptr].push_back(record);
        ring_wptr = (ring_wptr + 1) % 64;
        if (ring_written < 64) ring_written++;
        if (tie_mark || ddj_mark) ring_frozen = 1;
      end
      if (tie_mark || ddj_mark) begin
        mark_count = saturate_add(mark_count, 1);
        beat = {tie_mark, ddj_mark, ts_valid, pol, pattern, 50'(stamp >> (F - 8))};
        marks.push_back(beat);
      end
    endfunction

  endclass

endpackage
