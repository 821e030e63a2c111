module tie_tb_stream_sink (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] mark_tdata,
  input  logic        mark_tvalid,
  input  logic        mark_tlast,
  output logic        mark_tready
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int ready_mode = READY_ALWAYS;
  int errors = 0;

  // received beats
  logic [63:0] beats [8][$];
  longint beat_count = 0;
  longint packet_count = 0;
  int packet_beats = 0;
  bit packet_open = 0;
  longint packets_cut = 0;
  int cut_beats = 0;
  longint cut_beats_total = 0;
  bit core_reset_in_packet = 0;
  longint packets_after_core_reset = 0;
  longint packet_signatures [$];
  longint signature = 0;

  // protocol state
  bit held = 0;
  logic [63:0] held_data;
  logic held_last;
  int mem_cycles_since_release = 1000;

  initial mark_tready = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns mark stream: %s", $realtime, message);
  endfunction

  always @(negedge core_rst_n) begin
    if (packet_open) core_reset_in_packet = 1;
  end

  always @(negedge mem_rst_n) begin
    #0.05;
    if (mark_tvalid !== 1'b0) fail("mark_tvalid not low at mem reset assertion");
  end

  always @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      mem_cycles_since_release = 0;
    end else if (mem_cycles_since_release < 1000) begin
      mem_cycles_since_release++;
    end

    if (!mem_rst_n || mem_cycles_since_release < 8) begin
      if (mark_tvalid !== 1'b0) begin
        fail($sformatf("mark_tvalid high in mem reset (%0d cycles after release)", mem_cycles_since_release));
      end
      held = 0;
      if (packet_open) begin
        packets_cut++;
        cut_beats = packet_beats;
        cut_beats_total += packet_beats;
        packet_open = 0;
        packet_beats = 0;
        signature = 0;
        core_reset_in_packet = 0;
      end
    end else begin
      if (mark_tvalid !== 1'b0 && mark_tvalid !== 1'b1) fail("mark_tvalid unknown");
      if (held) begin
        if (mark_tvalid !== 1'b1) fail("mark_tvalid withdrawn before the handshake");
        else if (mark_tdata !== held_data || mark_tlast !== held_last) fail("mark_tdata or mark_tlast changed while stalled");
      end
      held = (mark_tvalid === 1'b1) && (mark_tready === 1'b0);
      held_data = mark_tdata;
      held_last = mark_tlast;
      if (mark_tvalid === 1'b1 && mark_tready === 1'b1) take();
    end
  end

  function automatic void take();
    int lane;
    lane = int'(mark_tdata[63:61]);
    beats[lane].push_back(mark_tdata);
    beat_count++;
    packet_open = 1;
    packet_beats++;
    signature = signature * 1000003 + longint'(mark_tdata);
    if (packet_beats > 128) fail("packet longer than a mark list");
    if (mark_tlast === 1'b1) begin
      foreach (packet_signatures[k]) begin
        if (packet_signatures[k] == signature) fail($sformatf("packet %0d repeats an earlier packet", packet_count));
      end
      packet_signatures.push_back(signature);
      if (packet_signatures.size() > 64) void'(packet_signatures.pop_front());
      if (core_reset_in_packet) packets_after_core_reset++;
      packet_count++;
      packet_open = 0;
      packet_beats = 0;
      signature = 0;
      core_reset_in_packet = 0;
    end
  endfunction

  // ready changes away from the edges
  always @(posedge mem_clk) begin
    #0.3;
    case (ready_mode)
      READY_LOW: mark_tready = 1'b0;
      READY_RANDOM: mark_tready = 1'($urandom);
      default: mark_tready = 1'b1;
    endcase
  end

  function automatic int lane_beats(int lane);
    return beats[lane].size();
  endfunction

  function automatic void clear();
    foreach (beats[n]) beats[n].delete();
  endfunction

endmodule
