module tie_top_mark_merger (
  input  logic             clk,
  input  logic             gclk,
  input  logic             reset,
  input  logic [7:0]       mark_valid,
  input  logic [7:0]       mark_active,
  input  logic [7:0][60:0] mark_data,
  output logic [7:0]       mark_ready,
  input  logic [19:0]      flush_timeout,
  output logic             merger_enable,
  output logic             list_a_write_enable,
  output logic             list_b_write_enable,
  output logic             list_a_wen,
  output logic             list_b_wen,
  output logic [6:0]       list_waddr,
  output logic [63:0]      list_wdata,
  output logic [1:0]       hand_pointer,
  output logic [7:0]       list_a_count,
  output logic [7:0]       list_b_count,
  input  logic [1:0]       return_pointer,
  input  logic             list_a_dropped,
  input  logic             list_b_dropped,
  input  logic             stream_discard,
  input  logic             stream_reset,
  output logic [1:0]       lists_with_stream,
  output logic             merger_stalled,
  output logic [7:0]       active_fill,
  output logic [31:0]      lists_sent,
  output logic [31:0]      lists_dropped,
  output logic [31:0]      marks_dropped,
  input  logic             awake,
  input  logic             branch_enable,
  output logic             wake
);

  logic [1:0]  return_gray;
  logic        discard;
  logic        mem_reset;
  logic [1:0]  hand_binary;
  logic [1:0]  return_binary;
  logic [1:0]  return_seen;
  logic [1:0]  in_stream;
  logic        active_list;
  logic        stream_wait;
  logic        writable;
  logic        return_step;
  logic        return_pending;
  logic        step_dropped;
  logic [7:0]  step_count;
  logic [7:0]  fill;
  logic [19:0] idle_count;
  logic        hand_over;
  logic        grant_allowed;
  logic [2:0]  last_lane;
  logic [7:0]  above_last;
  logic [7:0]  candidates;
  logic [7:0]  grant;
  logic        beat_taken;
  logic [63:0] beat_selected;
  logic        beat_valid;
  logic        beat_list;
  logic [6:0]  beat_addr;
  logic [63:0] beat_data;
  logic [7:0]  mark_ready_next;
  logic [2:0]  last_lane_next;
  logic        beat_valid_next;
  logic        beat_list_next;
  logic [6:0]  beat_addr_next;
  logic [63:0] beat_data_next;
  logic [7:0]  fill_next;
  logic [19:0] idle_count_next;
  logic [1:0]  hand_pointer_next;
  logic [7:0]  list_a_count_next;
  logic [7:0]  list_b_count_next;
  logic [1:0]  return_seen_next;
  logic        stream_wait_next;
  logic [31:0] lists_sent_next;
  logic [31:0] lists_dropped_next;
  logic [31:0] marks_dropped_next;
  logic        list_a_wen_next;
  logic        list_b_wen_next;
  logic [6:0]  list_waddr_next;
  logic [63:0] list_wdata_next;

  // crossings from mem_clk
  tie_sync2 #(
    .WIDTH (2)
  ) u_return_sync (
    .clk (clk),
    .d   (return_pointer),
    .q   (return_gray)
  );

  tie_sync2 u_discard_sync (
    .clk (clk),
    .d   (stream_discard),
    .q   (discard)
  );

  tie_sync2 u_mem_reset_sync (
    .clk (clk),
    .d   (stream_reset),
    .q   (mem_reset)
  );

  // list ownership
  assign hand_binary = {hand_pointer[1], hand_pointer[1] ^ hand_pointer[0]};
  assign return_binary = {return_gray[1], return_gray[1] ^ return_gray[0]};
  assign in_stream = hand_binary - return_seen;
  assign active_list = hand_binary[0];
  assign writable = !in_stream[1] & !stream_wait;
  assign return_pending = return_seen != return_binary;
  // a returned list waits for awake, one cycle after return_pending has woken the branch
  assign return_step = return_pending & awake;
  assign step_dropped = return_seen[0] ? list_b_dropped : list_a_dropped;
  assign step_count = return_seen[0] ? list_b_count : list_a_count;

  // hand over when full, or after the flush timeout with no grant in flight
  assign hand_over = !reset & (fill != 8'd0) & (mark_ready == 8'h00)
                   & (fill[7] | (flush_timeout != 20'd0 & idle_count >= flush_timeout));

  assign grant_allowed = !reset & writable & !hand_over
                       & (fill < 8'd127 | (fill == 8'd127 & mark_ready == 8'h00));

  // round robin from the lane after the last grant
  assign above_last = ~((8'd2 << last_lane) - 8'd1);
  assign candidates = (|(mark_valid & above_last)) ? (mark_valid & above_last) : mark_valid;
  assign grant = grant_allowed ? (candidates & (~candidates + 8'd1)) : 8'h00;

  always_comb begin
    mark_ready_next = mark_ready;
    last_lane_next = last_lane;
    if (reset) begin
      mark_ready_next = 8'h00;
      last_lane_next = 3'd0;
    end else begin
      mark_ready_next = grant;
      for (int lane = 0; lane < 8; lane++) begin
        if (grant[lane]) begin
          last_lane_next = 3'(lane);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    mark_ready <= mark_ready_next;
    last_lane <= last_lane_next;
  end

  // beat of the granted lane
  always_comb begin
    beat_selected = 64'd0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_selected = beat_selected | ({64{mark_ready[lane]}} & {3'(lane), mark_data[lane]});
    end
  end

  assign beat_taken = |(mark_ready & mark_valid);

  always_comb begin
    beat_valid_next = beat_valid;
    if (reset) begin
      beat_valid_next = 1'b0;
    end else begin
      beat_valid_next = beat_taken;
    end
  end

  always_ff @(posedge gclk) begin
    beat_valid <= beat_valid_next;
  end

  always_comb begin
    beat_list_next = beat_list;
    beat_addr_next = beat_addr;
    beat_data_next = beat_data;
    if (beat_taken) begin
      beat_list_next = active_list;
      beat_addr_next = fill[6:0];
      beat_data_next = beat_selected;
    end
  end

  always_ff @(posedge gclk) begin
    beat_list <= beat_list_next;
    beat_addr <= beat_addr_next;
    beat_data <= beat_data_next;
  end

  // fill of the active list and time since its last beat
  always_comb begin
    fill_next = fill;
    idle_count_next = idle_count;
    if (reset || hand_over) begin
      fill_next = 8'd0;
      idle_count_next = 20'd0;
    end else if (beat_taken) begin
      fill_next = fill + 8'd1;
      idle_count_next = 20'd0;
    end else if (fill != 8'd0 && idle_count != 20'hFFFFF) begin
      idle_count_next = idle_count + 20'd1;
    end
  end

  always_ff @(posedge gclk) begin
    fill <= fill_next;
    idle_count <= idle_count_next;
  end

  // hand-over pointer, reset only with the stream side in reset and discarding
  always_comb begin
    hand_pointer_next = hand_pointer;
    if (reset) begin
      if (mem_reset && discard) begin
        hand_pointer_next = 2'b00;
      end
    end else if (hand_over) begin
      hand_pointer_next = {hand_pointer[0], !hand_pointer[1]};
    end
  end

  always_ff @(posedge gclk) begin
    hand_pointer <= hand_pointer_next;
  end

  // counts are held through a core reset for the stream side
  always_comb begin
    list_a_count_next = list_a_count;
    list_b_count_next = list_b_count;
    if (hand_over && !active_list) begin
      list_a_count_next = fill;
    end
    if (hand_over && active_list) begin
      list_b_count_next = fill;
    end
  end

  always_ff @(posedge gclk) begin
    list_a_count <= list_a_count_next;
    list_b_count <= list_b_count_next;
  end

  // returned lists, one step a cycle
  always_comb begin
    return_seen_next = return_seen;
    stream_wait_next = stream_wait;
    lists_sent_next = lists_sent;
    lists_dropped_next = lists_dropped;
    marks_dropped_next = marks_dropped;
    if (reset) begin
      return_seen_next = return_binary;
      stream_wait_next = 1'b1;
      lists_sent_next = 32'd0;
      lists_dropped_next = 32'd0;
      marks_dropped_next = 32'd0;
    end else begin
      if (return_step) begin
        return_seen_next = return_seen + 2'd1;
      end
      if (!discard && !return_step && return_seen == hand_binary) begin
        stream_wait_next = 1'b0;
      end
      if (hand_over && lists_sent != 32'hFFFF_FFFF) begin
        lists_sent_next = lists_sent + 32'd1;
      end
      if (return_step && step_dropped && lists_dropped != 32'hFFFF_FFFF) begin
        lists_dropped_next = lists_dropped + 32'd1;
      end
      if (return_step && step_dropped) begin
        marks_dropped_next = (marks_dropped > 32'hFFFF_FFFF - 32'(step_count)) ? 32'hFFFF_FFFF
                           : marks_dropped + 32'(step_count);
      end
    end
  end

  always_ff @(posedge gclk) begin
    return_seen <= return_seen_next;
    stream_wait <= stream_wait_next;
    lists_sent <= lists_sent_next;
    lists_dropped <= lists_dropped_next;
    marks_dropped <= marks_dropped_next;
  end

  // macro inputs from falling-edge registers
  always_comb begin
    list_a_wen_next = list_a_wen;
    list_b_wen_next = list_b_wen;
    if (reset) begin
      list_a_wen_next = 1'b0;
      list_b_wen_next = 1'b0;
    end else begin
      list_a_wen_next = beat_valid & !beat_list;
      list_b_wen_next = beat_valid & beat_list;
    end
  end

  always_ff @(negedge gclk) begin
    list_a_wen <= list_a_wen_next;
    list_b_wen <= list_b_wen_next;
  end

  always_comb begin
    list_waddr_next = beat_addr;
    list_wdata_next = beat_data;
  end

  always_ff @(negedge gclk) begin
    list_waddr <= list_waddr_next;
    list_wdata <= list_wdata_next;
  end

  // clock gate enables
  assign merger_enable = reset | (|mark_valid) | (|mark_active) | (mark_ready != 8'h00)
                       | (fill != 8'd0) | (in_stream != 2'd0) | return_step | stream_wait;
  assign list_a_write_enable = reset | (beat_valid & !beat_list);
  assign list_b_write_enable = reset | (beat_valid & beat_list);

  // Wake terms of the branch gate, one cycle ahead of every change: the merger's own terms
  // with a returned list before it waits for awake, and a beat on its way to a list, whose
  // falling-edge write enable clears in the cycle after it.
  assign wake = reset | (|mark_valid) | (|mark_active) | (mark_ready != 8'h00)
              | (fill != 8'd0) | (in_stream != 2'd0) | return_pending | stream_wait | beat_valid;

  // status
  assign lists_with_stream[0] = in_stream[1] | (in_stream[0] & !return_seen[0]);
  assign lists_with_stream[1] = in_stream[1] | (in_stream[0] & return_seen[0]);
  assign merger_stalled = !writable;
  assign active_fill = fill;

  // A closed branch must find every register holding. The falling-edge registers take the
  // beat of a passed rising edge, so their check is at the rising edge as well. Case equality
  // passes the unknown enable before reset and an unknown value that is held.
  always @(posedge clk) begin
    if (branch_enable === 1'b0) begin
      mark_ready_held: assert (mark_ready_next === mark_ready);
      last_lane_held: assert (last_lane_next === last_lane);
      beat_valid_held: assert (beat_valid_next === beat_valid);
      beat_list_held: assert (beat_list_next === beat_list);
      beat_addr_held: assert (beat_addr_next === beat_addr);
      beat_data_held: assert (beat_data_next === beat_data);
      fill_held: assert (fill_next === fill);
      idle_count_held: assert (idle_count_next === idle_count);
      hand_pointer_held: assert (hand_pointer_next === hand_pointer);
      list_a_count_held: assert (list_a_count_next === list_a_count);
      list_b_count_held: assert (list_b_count_next === list_b_count);
      return_seen_held: assert (return_seen_next === return_seen);
      stream_wait_held: assert (stream_wait_next === stream_wait);
      lists_sent_held: assert (lists_sent_next === lists_sent);
      lists_dropped_held: assert (lists_dropped_next === lists_dropped);
      marks_dropped_held: assert (marks_dropped_next === marks_dropped);
      list_a_wen_held: assert (list_a_wen_next === list_a_wen);
      list_b_wen_held: assert (list_b_wen_next === list_b_wen);
      list_waddr_held: assert (list_waddr_next === list_waddr);
      list_wdata_held: assert (list_wdata_next === list_wdata);
    end
  end

endmodule
