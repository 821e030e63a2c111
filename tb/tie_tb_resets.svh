  // resets of one domain alone, all together, at the minimum length, from traffic

  localparam real RESET_NS = 64.0;

  // sparse edges whose marks cover every lane without filling the stream
  task automatic start_marked_traffic(int mask, real unit, int tie_limit_value, longint unsigned epoch);
    for (int n = 0; n < 8; n++) begin
      if (mask[n]) begin
        set_wave(n, unit, 0.3, 0, tie_limit_value);
        configure(n, model[n]);
      end
    end
    global_write(MARK_CTRL, 32);
    strobe(epoch);
    for (int n = 0; n < 8; n++) if (mask[n]) arm(n);
    for (int n = 0; n < 8; n++) if (mask[n]) wait_armed(n);
    for (int n = 0; n < 8; n++) begin
      if (mask[n]) begin
        u_adc.start_wave(n);
        wave_start[n] = u_adc.index[n];
      end
    end
  endtask

  task automatic adc_reset_pulse(int n, real delay);
    #(delay);
    adc_rst_n[n] = 1'b0;
    ts_invalid_allowed[n] = 1;
    #(RESET_NS);
    adc_rst_n[n] = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic mem_reset_pulse();
    mem_rst_n = 1'b0;
    #(RESET_NS);
    mem_rst_n = 1'b1;
  endtask

  // a register read raised in the first core cycle after a release
  task automatic first_access_after_release(int offset, logic [31:0] expected, string where);
    logic [31:0] value;
    bit acknowledged;
    u_reg.raise(1'b0, 16'(offset), 32'h0);
    u_reg.finish_raised(value, acknowledged);
    if (value !== expected) fail($sformatf("%s: first access read 0x%08h at 0x%04h, expected 0x%08h", where, value,
                                           offset, expected));
  endtask

  function automatic void check_all_marks();
    for (int n = 0; n < 8; n++) check_marks_against_stimulus(n);
  endfunction

  task automatic expect_lane_reset_state(int n, string where);
    int offsets [14] = '{CTRL, STATUS, THRESHOLD, UNIT_INTERVAL, LOOP_GAIN, TIE_LIMIT, DDJ_LIMIT, TIE_SCALE,
                         EDGE_COUNT, LOST_WORDS, DROPPED_CROSSINGS, MARK_COUNT, MARKS_DROPPED, CLIPPED_COUNT};
    logic [31:0] values [14] = '{32'h0, 32'h4, 32'h0900_0700, 32'h0004_0000, 32'h0000_0A04, 32'h0003_FFFF,
                                 32'h0FFF_03FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] value;
    for (int k = 0; k < 14; k++) begin
      lane_read(n, offsets[k], value);
      if (value !== values[k]) fail($sformatf("lane %0d %s: register 0x%03h reads 0x%08h, reset value 0x%08h", n,
                                              where, offsets[k], value, values[k]));
    end
  endtask

  task automatic expect_global_reset_state(string where);
    int offsets [6] = '{ID, MARK_CTRL, MARK_STATUS, LISTS_SENT, LISTS_DROPPED, GLOBAL_MARKS_DROPPED};
    logic [31:0] values [6] = '{ID_VALUE, 32'd1024, STANDBY, 32'h0, 32'h0, 32'h0};
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      global_read(offsets[k], value);
      if (value !== values[k]) fail($sformatf("%s: global register 0x%03h reads 0x%08h, reset value 0x%08h", where,
                                              offsets[k], value, values[k]));
    end
  endtask

  // every lane's settings written and read back; writes to read-only and unmapped offsets change nothing
  task automatic check_lane_registers();
    int offsets [6] = '{THRESHOLD, UNIT_INTERVAL, LOOP_GAIN, TIE_LIMIT, DDJ_LIMIT, TIE_SCALE};
    logic [31:0] masks [6] = '{32'h0FFF_0FFF, 32'h00FF_FFFF, 32'h0000_1F0F, 32'h0003_FFFF, 32'h0FFF_03FF,
                               32'h0000_000F};
    int idle_offsets [6] = '{EDGE_COUNT, LONG_RUN_COUNT, 'h024, 'h3FC, 'h05C, 'hE08};
    logic [31:0] written [8][6];
    logic [31:0] value;
    logic [31:0] timeout;

    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 6; k++) begin
        written[n][k] = $urandom;
        lane_write(n, offsets[k], written[n][k]);
      end
      for (int k = 0; k < 6; k++) lane_write(n, idle_offsets[k], 32'hFFFF_FFFF);
    end
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 6; k++) begin
        lane_read(n, offsets[k], value);
        if (value !== (written[n][k] & masks[k])) begin
          fail($sformatf("lane %0d: register 0x%03h reads 0x%08h after writing 0x%08h", n, offsets[k], value,
                         written[n][k]));
        end
      end
      for (int k = 0; k < 6; k++) begin
        lane_read(n, idle_offsets[k], value);
        if (value !== 32'h0) fail($sformatf("lane %0d: offset 0x%03h reads 0x%08h after a write", n, idle_offsets[k], value));
      end
      read_status(n, value);
      if (value !== 32'h4) fail($sformatf("lane %0d: STATUS 0x%08h after register writes while idle", n, value));
    end

    // the global timeout, and the read-only globals
    timeout = $urandom;
    global_write(MARK_CTRL, timeout);
    global_write(ID, 32'h0);
    global_write(LISTS_SENT, 32'hFFFF_FFFF);
    global_read(MARK_CTRL, value);
    if (value !== (timeout & 32'h000F_FFFF)) fail($sformatf("MARK_CTRL reads 0x%08h after writing 0x%08h", value,
                                                            timeout));
    global_read(ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a write", value));
    global_read(LISTS_SENT, value);
    if (value !== 32'h0) fail($sformatf("LISTS_SENT reads 0x%08h after a write", value));
    global_read('h018, value);
    if (value !== 32'h0) fail($sformatf("unmapped global offset reads 0x%08h", value));
  endtask

  // ADC resets alone in mid-traffic, the assertion swept over the cycles of a FIFO word transfer
  task automatic test_reset_adc();
    logic [31:0] value;
    int marks_before [8];
    watchdog_ns = 40000.0;
    start_marked_traffic(8'hFF, 16.0, (100 << F) >> 10, 48'h7_0000);
    wait_words(0, 200);
    for (int round = 0; round < 2; round++) begin
      @(posedge adc_clk[0]);
      fork
        begin
          #(RESET_NS / 2.0);
          expect_not_standby($sformatf("ADC resets of armed lanes, round %0d", round));
        end
        adc_reset_pulse(0, (round * 8 + 0) * 0.37);
        adc_reset_pulse(1, (round * 8 + 1) * 0.37);
        adc_reset_pulse(2, (round * 8 + 2) * 0.37);
        adc_reset_pulse(3, (round * 8 + 3) * 0.37);
        adc_reset_pulse(4, (round * 8 + 4) * 0.37);
        adc_reset_pulse(5, (round * 8 + 5) * 0.37);
        adc_reset_pulse(6, (round * 8 + 6) * 0.37);
        adc_reset_pulse(7, (round * 8 + 7) * 0.37);
      join
      #150;
      for (int n = 0; n < 8; n++) marks_before[n] = u_stream.beats[n].size();
      strobe(48'h8_0000 + 48'h1_0000 * round);
      wait_words(0, 400);
      for (int n = 0; n < 8; n++) begin
        if (u_stream.beats[n].size() == marks_before[n]) fail($sformatf("lane %0d: no mark after its ADC reset and strobe", n));
      end
    end
    check_all_marks();

    // every lane again on time, counting no loss, with its newest records dense
    for (int n = 0; n < 8; n++) begin
      read_status(n, value);
      if (!value[0] || !value[5]) fail($sformatf("lane %0d: STATUS 0x%08h after the ADC resets and a strobe", n, value));
      lane_read(n, LOST_WORDS, value);
      if (value != 0) fail($sformatf("lane %0d: LOST_WORDS %0d after ADC resets at light load", n, value));
      lane_write(n, TIE_LIMIT, 'h3FFFF);
      lane_write(n, RING_CTRL, 1);
    end
    wait_words(0, 60);
    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    wait_words(0, 30);
    for (int n = 0; n < 8; n++) check_newest_records(n, 16, "after the ADC resets");
    idle_adc_resets(3);
  endtask

  // an ADC reset in lane n's own clock, its phase and length varied with the lane and round
  task automatic adc_reset_in_phase(int n, int round);
    @(posedge adc_clk[n]);
    #(0.32 * ((3 * n + 5 * round) % 8) + 0.05);
    adc_rst_n[n] = 1'b0;
    #(RESET_NS + 0.55 * ((n + 3 * round) % 5));
    adc_rst_n[n] = 1'b1;
  endtask

  // ADC resets alone on idle lanes after traffic, then arming on a flat input: nothing is seen while
  // idle, and the arming finds no word of the earlier run in the input FIFO
  task automatic idle_adc_resets(int rounds);
    int counter_offset [5] = '{EDGE_COUNT, LOST_WORDS, DROPPED_CROSSINGS, MARK_COUNT, LONG_RUN_COUNT};
    logic [31:0] status_before [8];
    logic [31:0] edges_before [8];
    logic [63:0] slot_before [8];
    int beats_before [8];
    logic [31:0] value;
    logic [63:0] record;
    int lane_errors;
    int missed;

    note("ADC resets on idle lanes");
    for (int n = 0; n < 8; n++) disarm(n);
    for (int n = 0; n < 8; n++) wait_idle(n);
    missed = 0;
    for (int round = 0; round < rounds; round++) begin
      bit [7:0] failed;

      // two edges a word, each lane disarmed in mid-traffic after its own number of words
      for (int n = 0; n < 8; n++) begin
        set_wave(n, 3.97 + 0.01 * n, 0.3, 0, 'h3FFFF);
        if (round == 0) configure(n, model[n]);
        else lane_write(n, TIE_LIMIT, 'h3FFFF);
      end
      for (int n = 0; n < 8; n++) arm(n);
      for (int n = 0; n < 8; n++) wait_armed(n);
      for (int n = 0; n < 8; n++) u_adc.start_wave(n);
      wait_words(0, 20);
      for (int n = 0; n < 8; n++) begin
        wait_words(n, (3 * n + 5 * round) % 11);
        disarm(n);
      end
      for (int n = 0; n < 8; n++) wait_idle(n);

      // flat at the low level, so that a stale word's last high sample would also give an edge
      for (int n = 0; n < 8; n++) begin
        u_adc.mid_level[n] = u_adc.low_level[n];
        u_adc.set_mid(n);
        read_status(n, status_before[n]);
        lane_read(n, EDGE_COUNT, edges_before[n]);
        read_ring(n, 0, slot_before[n]);
      end
      wait_standby(2000, $sformatf("idle lanes before ADC resets, round %0d", round));
      fork
        begin
          #(RESET_NS / 2.0);
          expect_mark_status(STANDBY, $sformatf("ADC resets of idle lanes, round %0d", round));
        end
        adc_reset_in_phase(0, round);
        adc_reset_in_phase(1, round);
        adc_reset_in_phase(2, round);
        adc_reset_in_phase(3, round);
        adc_reset_in_phase(4, round);
        adc_reset_in_phase(5, round);
        adc_reset_in_phase(6, round);
        adc_reset_in_phase(7, round);
      join
      wait_core(40);
      expect_mark_status(STANDBY, $sformatf("after ADC resets of idle lanes, round %0d", round));

      // idle: nothing seen
      failed = 0;
      for (int n = 0; n < 8; n++) begin
        lane_errors = errors;
        read_status(n, value);
        if (value !== status_before[n]) begin
          fail($sformatf("lane %0d round %0d: STATUS 0x%08h after an ADC reset while idle, 0x%08h before", n, round,
                         value, status_before[n]));
        end
        lane_read(n, EDGE_COUNT, value);
        if (value !== edges_before[n]) begin
          fail($sformatf("lane %0d round %0d: EDGE_COUNT %0d after an ADC reset while idle, %0d before", n, round,
                         value, edges_before[n]));
        end
        if (errors != lane_errors) failed[n] = 1'b1;
      end

      // arming on the flat input with a strobe pending, and every valid TIE a mark
      strobe(48'h9_0000 + 48'h1_0000 * round);
      for (int n = 0; n < 8; n++) begin
        lane_write(n, TIE_LIMIT, 0);
        beats_before[n] = u_stream.beats[n].size();
        arm(n);
      end
      for (int n = 0; n < 8; n++) wait_armed(n);
      wait_words(0, 40);
      for (int n = 0; n < 8; n++) begin
        lane_errors = errors;
        for (int k = 0; k < 5; k++) begin
          lane_read(n, counter_offset[k], value);
          if (value !== 32'h0) begin
            fail($sformatf("lane %0d round %0d: register 0x%03h reads %0d after an idle ADC reset and a flat input", n,
                           round, counter_offset[k], value));
          end
        end
        read_status(n, value);
        if (value[13:8] !== 6'd0 || value[4] !== 1'b0) begin
          fail($sformatf("lane %0d round %0d: STATUS 0x%08h, a ring write after an idle ADC reset", n, round, value));
        end
        if (value[5] !== 1'b1 || value[7] !== 1'b0) begin
          fail($sformatf("lane %0d round %0d: STATUS 0x%08h, the strobe pending at arming not taken by the first word",
                         n, round, value));
        end
        read_ring(n, 0, record);
        if (record !== slot_before[n]) begin
          fail($sformatf("lane %0d round %0d: ring slot 0 0x%016h, 0x%016h before the arming", n, round, record,
                         slot_before[n]));
        end
        if (errors != lane_errors) failed[n] = 1'b1;
      end
      for (int n = 0; n < 8; n++) disarm(n);
      for (int n = 0; n < 8; n++) wait_idle(n);
      #200;
      for (int n = 0; n < 8; n++) begin
        if (u_stream.beats[n].size() != beats_before[n]) begin
          fail($sformatf("lane %0d round %0d: %0d marks streamed after an idle ADC reset and a flat input", n, round,
                         u_stream.beats[n].size() - beats_before[n]));
          failed[n] = 1'b1;
        end
        u_adc.mid_level[n] = 'h800;
      end
      note($sformatf("idle ADC reset round %0d: lanes failing 0x%02h", round, failed));
      for (int n = 0; n < 8; n++) missed += failed[n];
    end
    if (missed != 0) fail($sformatf("%0d of %0d lane rounds saw a change after an idle ADC reset", missed, 8 * rounds));
  endtask

  // core resets alone: across FIFO transfers, register handshakes and mark-list hand-overs
  task automatic test_reset_core();
    logic [31:0] value;
    int acks;
    bit acknowledged;
    longint packets_before;
    watchdog_ns = 80000.0;

    // mid-traffic, the assertion swept over a FIFO word transfer
    for (int round = 0; round < 8; round++) begin
      start_marked_traffic(8'h0F, 16.0, (200 << F) >> 10, longint'(round + 1) << 36);
      wait_words(0, 80);
      @(posedge adc_clk[0]);
      #(round * 0.37);
      core_reset_pulse();
      first_access_after_release(STATUS | ((round % 4) << 12), 32'h4, $sformatf("core reset round %0d", round));
      for (int n = 0; n < 4; n++) u_adc.set_mid(n);
      wait_standby(3000, $sformatf("core reset round %0d", round));
      #300;
      check_all_marks();
    end

    // a core reset alone on an idle block: no standby while the merger waits for the stream side
    for (int round = 0; round < 2; round++) begin
      wait_standby(2000, $sformatf("idle block before core reset %0d", round));
      core_reset_pulse();
      first_access_after_release(GLOBAL | MARK_STATUS, 32'h0000_0004, $sformatf("idle core reset %0d", round));
      wait_standby(2000, $sformatf("after idle core reset %0d", round));
    end
    expect_lane_reset_state(0, "after core resets");

    // the assertion swept over a register-port handshake
    note("core resets across register handshakes");
    for (int step = 0; step < 12; step++) begin
      @(posedge core_clk);
      #0.3;
      acks = u_reg.ack_rises;
      u_reg.raise(1'b0, 16'(GLOBAL | ID), 32'h0);
      #(step * 0.9);
      core_reset_pulse();
      if (u_reg.ack_rises == acks) begin
        u_reg.finish_raised(value, acknowledged);
        if (value !== ID_VALUE) fail($sformatf("read across a core reset (step %0d) gave 0x%08h", step, value));
      end else begin
        u_reg.drop_raised();
      end
      global_read(ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a core reset (step %0d)", value, step));
    end

    // mark-list hand-overs and stream packets in flight, the assertion swept after a list's last beat
    note("core resets across list hand-overs");
    u_stream.ready_mode = u_stream.READY_RANDOM;
    packets_before = u_stream.packets_after_core_reset;
    for (int round = 0; round < 12; round++) begin
      global_write(MARK_CTRL, 24);
      start_marked_traffic(8'h0F, 16.0, 0, longint'(round + 9) << 36);
      wait_words(0, 120);

      // even rounds just after a list's last beat, odd ones a few beats into a packet
      forever begin
        @(posedge mem_clk);
        if (round % 2 == 0 && mark_tvalid && mark_tready && mark_tlast) break;
        if (round % 2 == 1 && u_stream.packet_open && u_stream.packet_beats >= round) break;
      end
      #(round * 0.45);
      core_reset_pulse();
      for (int n = 0; n < 4; n++) u_adc.set_mid(n);
      first_access_after_release(GLOBAL | MARK_CTRL, 32'd1024, $sformatf("hand-over round %0d", round));
      #400;
      check_all_marks();
    end
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #2000;
    check_all_marks();
    if (u_stream.packet_open) fail("a packet open across core resets never ended with tlast");
    note($sformatf("%0d packets ended with tlast after a core reset in mid-packet",
                   u_stream.packets_after_core_reset - packets_before));
    if (u_stream.packets_after_core_reset == packets_before) fail("no core reset met a packet in flight");
    stalled_stream_core_resets();
  endtask

  // poll until the stream side holds the given number of lists; with both there, no beat may be in a list
  task automatic wait_lists_with_stream(int lists, string where);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      global_read(MARK_STATUS, value);
      if (value[0] && value[1] && value[15:8] != 8'd0) begin
        fail($sformatf("%s: MARK_STATUS 0x%08h, a fill with both lists at the stream", where, value));
      end
      if (32'(value[0]) + 32'(value[1]) >= lists) break;
      if ($realtime - start > 8000) begin
        fail($sformatf("%s: %0d lists never with the stream (MARK_STATUS 0x%08h)", where, lists, value));
        break;
      end
    end
  endtask

  // sparse marks at two unrelated rates, a short timeout and a stream that stops and goes: no beat enters
  // a list at the stream
  task automatic stream_stop_and_go(int rounds);
    logic [31:0] value;
    start_marked_traffic(8'h30, 24.0, 0, 48'h3F_0000);
    u_adc.unit_samples[5] = 17.3;
    global_write(MARK_CTRL, 1);
    for (int round = 0; round < rounds; round++) begin
      u_stream.ready_mode = u_stream.READY_LOW;
      wait_lists_with_stream(2, $sformatf("stop and go round %0d", round));
      repeat (3) begin
        global_read(MARK_STATUS, value);
        if (value[15:8] != 8'd0 || !value[2] || value[3]) begin
          fail($sformatf("stop and go round %0d: MARK_STATUS 0x%08h with both lists at the stream", round, value));
        end
      end
      u_stream.ready_mode = u_stream.READY_ALWAYS;
      #(100 + $urandom % 200);
    end
    for (int n = 4; n < 6; n++) u_adc.set_mid(n);
    #500;
    check_all_marks();
  endtask

  // core resets while the stream is stopped: the list being sent ends, a waiting list is dropped, and the
  // merger waits until the stream side has returned every list
  task automatic stalled_stream_core_resets();
    logic [31:0] value;
    longint packets;

    note("core resets with the stream stopped");
    stream_stop_and_go(12);

    // both lists at the stream
    u_stream.ready_mode = u_stream.READY_LOW;
    start_marked_traffic(8'h0F, 16.0, 0, 48'h40_0000);
    global_write(MARK_CTRL, 8);
    wait_lists_with_stream(2, "before a core reset");
    core_reset_pulse();
    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    #200;
    packets = u_stream.packet_count;
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #1500;
    if (u_stream.packet_count != packets + 1) begin
      fail($sformatf("%0d packets after a core reset with two lists at the stopped stream, expected 1",
                     u_stream.packet_count - packets));
    end
    check_all_marks();

    // one list at the stream, the other partly filled
    u_stream.ready_mode = u_stream.READY_LOW;
    start_marked_traffic(8'h01, 16.0, 0, 48'h41_0000);
    global_write(MARK_CTRL, 0);
    wait_lists_with_stream(1, "one list before a core reset");
    wait_words(0, 20);
    core_reset_pulse();
    u_adc.set_mid(0);
    #200;
    global_read(MARK_STATUS, value);
    if (!value[2] || value[1:0] == 2'b00 || value[3]) begin
      fail($sformatf("MARK_STATUS 0x%08h after a core reset with a list held by the stopped stream", value));
    end
    packets = u_stream.packet_count;
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #600;
    if (u_stream.packet_count != packets + 1) begin
      fail($sformatf("%0d packets after a core reset with one list at the stopped stream, expected 1",
                     u_stream.packet_count - packets));
    end
    global_read(MARK_STATUS, value);
    if (value !== STANDBY) fail($sformatf("MARK_STATUS 0x%08h once the stream has returned its list", value));
    check_all_marks();
  endtask

  // mem resets alone: idle, in mid-list after even and odd list counts, swept over a list's first beats
  task automatic test_reset_mem();
    logic [31:0] value;
    logic [31:0] lists_dropped;
    logic [31:0] marks_dropped;
    longint made;
    longint received;
    int resets_in_packet;
    watchdog_ns = 60000.0;

    wait_standby(2000, "idle block before a mem reset");
    fork
      mem_reset_pulse();
      begin
        #(RESET_NS / 2.0);
        expect_mark_status(STANDBY, "idle block in a mem reset");
      end
    join
    first_access_after_release(GLOBAL | LISTS_DROPPED, 32'h0, "mem reset while idle");
    mem_reset_pulse();
    first_access_after_release(GLOBAL | MARK_STATUS, STANDBY, "second mem reset while idle");

    u_stream.ready_mode = u_stream.READY_RANDOM;
    start_marked_traffic(8'h03, 16.0, 0, 48'hA_0000);
    resets_in_packet = 0;
    for (int round = 0; round < 10; round++) begin
      forever begin
        @(posedge mem_clk);
        if (u_stream.packet_open && u_stream.packet_count % 2 == round % 2 && u_stream.packet_beats >= 1 + 4 * round) break;
      end
      #(round * 0.3);
      if (u_stream.packet_open) resets_in_packet++;
      u_stream.ready_mode = u_stream.READY_ALWAYS;
      mem_reset_pulse();
      #40;
      u_stream.ready_mode = u_stream.READY_RANDOM;
      wait_words(0, 60);
    end
    for (int n = 0; n < 2; n++) u_adc.set_mid(n);
    wait_words(0, 20);
    for (int n = 0; n < 2; n++) disarm(n);
    for (int n = 0; n < 2; n++) wait_idle(n);
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #3000;
    check_all_marks();

    global_read(LISTS_DROPPED, lists_dropped);
    global_read(GLOBAL_MARKS_DROPPED, marks_dropped);
    made = 0;
    for (int n = 0; n < 2; n++) begin
      lane_read(n, MARK_COUNT, value);
      made += value;
      lane_read(n, MARKS_DROPPED, value);
      made -= value;
    end
    received = u_stream.beats[0].size() + u_stream.beats[1].size();
    note($sformatf("%0d marks made, %0d received, %0d lists and %0d marks dropped at mem resets, %0d beats of cut packets",
                   made, received, lists_dropped, marks_dropped, u_stream.cut_beats_total));
    if (lists_dropped < resets_in_packet || lists_dropped > 2 * 10) begin
      fail($sformatf("LISTS_DROPPED %0d after %0d mem resets in mid-packet", lists_dropped, resets_in_packet));
    end
    if (made > received + marks_dropped || made < received + marks_dropped - u_stream.cut_beats_total) begin
      fail($sformatf("marks made %0d, received %0d, dropped at mem resets %0d: some mark is lost or counted twice",
                     made, received, marks_dropped));
    end
    global_read(LISTS_SENT, value);
    if (value < u_stream.packet_count) fail($sformatf("LISTS_SENT %0d, %0d packets received", value, u_stream.packet_count));

    // both lists with a stopped stream, first with an even return count and then with an odd one:
    // the reset steps over both and counts both as dropped
    for (int round = 0; round < 2; round++) begin
      u_stream.ready_mode = u_stream.READY_LOW;
      start_marked_traffic(8'h03, 16.0, 0, 48'hB_0000 + 48'h1_0000 * round);
      global_write(MARK_CTRL, 8 + 40 * round);
      wait_lists_with_stream(2, $sformatf("before mem reset %0d with two lists", round));
      expect_not_standby($sformatf("two lists at the stream before mem reset %0d", round));
      global_read(LISTS_DROPPED, lists_dropped);
      mem_reset_pulse();
      #100;
      global_read(LISTS_DROPPED, value);
      if (value != lists_dropped + 2) begin
        fail($sformatf("LISTS_DROPPED went from %0d to %0d at a mem reset with two lists at the stream",
                       lists_dropped, value));
      end
      for (int n = 0; n < 2; n++) u_adc.set_mid(n);
      wait_words(0, 20);
      for (int n = 0; n < 2; n++) disarm(n);
      for (int n = 0; n < 2; n++) wait_idle(n);
      u_stream.ready_mode = u_stream.READY_ALWAYS;

      // one more list on its own turns the return count odd
      if (round == 0) begin
        start_marked_traffic(8'h01, 16.0, 0, 48'hB_8000);
        global_write(MARK_CTRL, 8);
        wait_words(0, 30);
        u_adc.set_mid(0);
        disarm(0);
        wait_idle(0);
        #800;
      end
    end
    wait_standby(3000, "after the mem resets");
    check_all_marks();
  endtask

  // all resets together from a random state, then from a disarmed one, then normal work
  task automatic test_reset_all();
    int mask;
    longint beats;
    int work_lanes [4] = '{0, 1, 2, 7};
    int first_beat [4];
    logic [31:0] value;
    watchdog_ns = 60000.0;

    mask = 1 + ($urandom % 255);
    u_stream.ready_mode = ($urandom % 2) ? u_stream.READY_RANDOM : u_stream.READY_LOW;
    global_write(MARK_CTRL, 16 + $urandom % 200);
    start_marked_traffic(mask, 4.0 + 4.0 * ($urandom % 4), (($urandom % 400) << F) >> 10, 48'hC_0000);
    #(300 + $urandom % 900);
    all_resets(RESET_NS);
    first_access_after_release(STATUS | (($urandom % 8) << 12), 32'h4, "all resets from traffic");
    beats = u_stream.beat_count;
    for (int n = 0; n < 8; n++) u_adc.set_mid(n);
    for (int n = 0; n < 8; n++) expect_lane_reset_state(n, "after all resets");
    expect_global_reset_state("after all resets");
    u_stream.ready_mode = u_stream.READY_ALWAYS;
    #2000;
    if (u_stream.beat_count != beats) fail("marks came out after all resets with nothing armed");
    check_all_marks();

    // every lane disarmed
    all_resets(RESET_NS);
    first_access_after_release(GLOBAL | ID, ID_VALUE, "all resets while disarmed");
    for (int n = 0; n < 8; n++) expect_lane_reset_state(n, "after all resets while disarmed");
    expect_global_reset_state("after all resets while disarmed");

    // settings read back, then a reset to the defaults
    check_lane_registers();
    all_resets(RESET_NS);
    wait_core(12);
    for (int n = 0; n < 8; n++) expect_lane_reset_state(n, "after the settings check");
    expect_global_reset_state("after the settings check");

    // normal work afterwards, checked edge by edge; lanes 0 and 7 run a unit interval above the largest
    // that U holds, so the loop keeps U at its upper clamp, and lane 2 works at the lower clamp
    for (int k = 0; k < 4; k++) begin
      int n;
      n = work_lanes[k];
      set_wave(n, (k % 3 == 0) ? 256.0 : 3.99, (k % 3 == 0) ? 0.3 : 0.08, (k % 3 == 0) ? 0 : 53,
               ('h300 << F) >> 10);
      clear_offsets(n, 0);
      if (k % 3 == 0) begin
        model[n].unit_interval = 'hFFFF00;
        model[n].kp = 3;
        model[n].ki = 2;
      end

      // lane 2 starts U at its lower clamp, half the unit interval, so that negative errors press on it
      if (k == 2) begin
        model[n].unit_interval = 'h020000;
        model[n].kp = 3;
        model[n].ki = 2;
        u_adc.unit_samples[n] = 4.0;
        u_adc.short_every[n] = 0;
      end
      configure(n, model[n]);
    end
    global_write(MARK_CTRL, 64);
    strobe(48'hD_0000);
    foreach (work_lanes[k]) first_beat[k] = u_stream.beats[work_lanes[k]].size();
    foreach (work_lanes[k]) arm_and_start(work_lanes[k], 1'b1);
    wait_words(0, 1800);
    foreach (work_lanes[k]) u_adc.set_mid(work_lanes[k]);
    wait_words(0, 30);
    foreach (work_lanes[k]) disarm(work_lanes[k]);
    foreach (work_lanes[k]) wait_idle(work_lanes[k]);
    #1500;
    foreach (work_lanes[k]) begin
      sync_model(work_lanes[k], "after all resets");
      compare_with_model(work_lanes[k], "after all resets", first_beat[k]);
    end
  endtask
