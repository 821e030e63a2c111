module tie_top_mark_stream (
  input  logic        clk,
  input  logic        gclk,
  input  logic        reset,
  input  logic [1:0]  hand_pointer,
  input  logic [7:0]  list_a_count,
  input  logic [7:0]  list_b_count,
  input  logic        merger_reset,
  output logic [1:0]  return_pointer,
  output logic        list_a_dropped,
  output logic        list_b_dropped,
  output logic        discard,
  output logic        stream_enable,
  output logic        list_a_read_enable,
  output logic        list_b_read_enable,
  output logic        list_a_ren,
  output logic        list_b_ren,
  output logic [6:0]  list_raddr,
  input  logic [63:0] list_a_rdata,
  input  logic [63:0] list_b_rdata,
  output logic [63:0] mark_tdata,
  output logic        mark_tvalid,
  output logic        mark_tlast,
  input  logic        mark_tready
);

  logic [1:0]  hand_gray;
  logic        core_reset;
  logic [1:0]  hand_binary;
  logic [1:0]  return_binary;
  logic        pending;
  logic        sending;
  logic        list;
  logic [7:0]  count;
  logic [7:0]  read_index;
  logic        issue;
  logic        arrive;
  logic        arrive_list;
  logic        arrive_last;
  logic [63:0] arrive_data;
  logic        out_valid;
  logic        last_q;
  logic        spare0_valid;
  logic        spare0_last;
  logic [63:0] spare0_data;
  logic        spare1_valid;
  logic        spare1_last;
  logic [63:0] spare1_data;
  logic        transfer;
  logic        list_done;
  logic        start;
  logic        skip;

  // crossings from core_clk
  tie_sync2 #(
    .WIDTH (2)
  ) u_hand_sync (
    .clk (clk),
    .d   (hand_pointer),
    .q   (hand_gray)
  );

  tie_sync2 u_core_reset_sync (
    .clk (clk),
    .d   (merger_reset),
    .q   (core_reset)
  );

  assign hand_binary = {hand_gray[1], hand_gray[1] ^ hand_gray[0]};
  assign return_binary = {return_pointer[1], return_pointer[1] ^ return_pointer[0]};
  assign pending = hand_binary != return_binary;

  // list sequence
  assign transfer = mark_tvalid & mark_tready;
  assign list_done = transfer & mark_tlast;
  assign start = !reset & !sending & pending & !discard & !core_reset;
  assign skip = !reset & !sending & pending & discard;

  always_ff @(posedge gclk) begin
    if (reset) begin
      sending <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
    end else if (list_done) begin
      sending <= 1'b0;
    end
  end

  // the count is copied here, so a core reset cannot change a list in flight
  always_ff @(posedge gclk) begin
    if (start) begin
      list <= return_binary[0];
      count <= return_binary[0] ? list_b_count : list_a_count;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      read_index <= 8'd0;
    end else if (issue) begin
      read_index <= read_index + 8'd1;
    end
  end

  // return pointer and drop flags
  always_ff @(posedge gclk) begin
    if (reset) begin
      if (core_reset) begin
        return_pointer <= hand_gray;
        list_a_dropped <= 1'b0;
        list_b_dropped <= 1'b0;
      end else if (pending) begin
        return_pointer <= {return_pointer[0], !return_pointer[1]};
        list_a_dropped <= return_binary[0] ? list_a_dropped : 1'b1;
        list_b_dropped <= return_binary[0] ? 1'b1 : list_b_dropped;
      end
    end else if (list_done || skip) begin
      return_pointer <= {return_pointer[0], !return_pointer[1]};
      list_a_dropped <= return_binary[0] ? list_a_dropped : 1'b0;
      list_b_dropped <= return_binary[0] ? 1'b0 : list_b_dropped;
    end
  end

  // discard lists waiting at a core reset
  always_ff @(posedge gclk) begin
    if (reset) begin
      discard <= core_reset;
    end else if (core_reset) begin
      discard <= 1'b1;
    end else if (!sending && !pending) begin
      discard <= 1'b0;
    end
  end

  // read a beat only with room for it and every beat in flight
  assign issue = sending & (read_index != count)
               & (2'(out_valid) + 2'(spare0_valid) + 2'(spare1_valid) + 2'(arrive) < 2'd3);

  always_ff @(posedge gclk) begin
    if (reset) begin
      arrive <= 1'b0;
    end else begin
      arrive <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      arrive_list <= list;
      arrive_last <= read_index == count - 8'd1;
    end
  end

  always_ff @(negedge gclk) begin
    if (reset) begin
      list_a_ren <= 1'b0;
      list_b_ren <= 1'b0;
    end else begin
      list_a_ren <= issue & !list;
      list_b_ren <= issue & list;
    end
  end

  always_ff @(negedge gclk) begin
    list_raddr <= read_index[6:0];
  end

  assign arrive_data = arrive_list ? list_b_rdata : list_a_rdata;

  // output register and two spare slots, filled in order
  always_ff @(posedge gclk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare0_valid <= 1'b0;
      spare1_valid <= 1'b0;
    end else if (out_valid && !transfer) begin
      spare0_valid <= spare0_valid | arrive;
      spare1_valid <= spare1_valid | (spare0_valid & arrive);
    end else begin
      out_valid <= spare0_valid | arrive;
      spare0_valid <= spare1_valid | (spare0_valid & arrive);
      spare1_valid <= spare1_valid & arrive;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_valid && !transfer) begin
      if (!spare0_valid) begin
        spare0_data <= arrive_data;
        spare0_last <= arrive_last;
      end
      if (spare0_valid && !spare1_valid) begin
        spare1_data <= arrive_data;
        spare1_last <= arrive_last;
      end
    end else begin
      if (spare0_valid) begin
        mark_tdata <= spare0_data;
        last_q <= spare0_last;
      end else if (arrive) begin
        mark_tdata <= arrive_data;
        last_q <= arrive_last;
      end
      if (spare1_valid) begin
        spare0_data <= spare1_data;
        spare0_last <= spare1_last;
      end else begin
        spare0_data <= arrive_data;
        spare0_last <= arrive_last;
      end
      spare1_data <= arrive_data;
      spare1_last <= arrive_last;
    end
  end

  assign mark_tvalid = out_valid & !reset;

  // the last flag has no reset, so it is shown only with a valid beat
  assign mark_tlast = last_q & out_valid;

  // clock gate enables
  assign stream_enable = reset | pending | discard | core_reset;
  assign list_a_read_enable = reset | (issue & !list);
  assign list_b_read_enable = reset | (issue & list);

endmodule
