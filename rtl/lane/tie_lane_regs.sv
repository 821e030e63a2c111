module tie_lane_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:2] cfg_addr,
  input  logic [27:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        arm,
  output logic [11:0] thr_lo,
  output logic [11:0] thr_hi,
  output logic [23:0] unit_interval,
  output logic [3:0]  kp,
  output logic [4:0]  ki,
  output logic [17:0] tie_limit,
  output logic [9:0]  ddj_limit,
  output logic [11:0] ddj_min_count,
  output logic [3:0]  tie_scale,
  output logic        release_freeze,
  input  logic [13:0] status,
  input  logic [31:0] edge_count,
  input  logic [31:0] lost_words,
  input  logic [31:0] dropped_crossings,
  input  logic [31:0] mark_count,
  input  logic [31:0] marks_dropped,
  input  logic [31:0] clipped_count,
  input  logic [31:0] long_run_count,
  input  logic        table_in_use,
  input  logic        clearing,
  input  logic        slot_free,
  output logic        table_read_pending,
  output logic        table_read_issue,
  output logic [6:0]  table_read_index,
  input  logic        table_read_valid,
  input  logic [63:0] table_read_entry,
  output logic        edge_hold,
  output logic        ring_read_pending,
  output logic        ring_read_issue,
  output logic [5:0]  ring_read_index,
  input  logic        ring_read_capture,
  input  logic [63:0] ring_rdata
);

  logic        accept;
  logic        table_access;
  logic        ring_access;
  logic        high_word;
  logic        table_low_read;
  logic        ring_low_read;
  logic        register_access;
  logic [31:0] register_data;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] table_snapshot_q;
  logic [31:0] ring_snapshot_q;
  logic        table_issued_q;
  logic        ring_issued_q;
  logic [4:0]  wait_count_q;
  logic        table_waiting;

  // decode
  assign accept = cfg_req && !reset;
  assign table_access = (cfg_addr[11:10] == 2'b10);
  assign ring_access = (cfg_addr[11:9] == 3'b110);
  assign high_word = cfg_addr[2];
  assign table_low_read = accept && !cfg_write && table_access && !high_word;
  assign ring_low_read = accept && !cfg_write && ring_access && !high_word;
  assign register_access = accept && !table_low_read && !ring_low_read;

  // settings
  always_ff @(posedge clk) begin
    if (reset) begin
      arm <= 1'b0;
      thr_lo <= 12'h700;
      thr_hi <= 12'h900;
      unit_interval <= 24'h040000;
      kp <= 4'd4;
      ki <= 5'd10;
      tie_limit <= 18'h3FFFF;
      ddj_limit <= 10'h3FF;
      ddj_min_count <= 12'hFFF;
      tie_scale <= 4'd0;
      release_freeze <= 1'b0;
    end else begin
      release_freeze <= 1'b0;
      if (accept && cfg_write) begin
        case (cfg_addr[11:2])
          10'h000: begin
            arm <= cfg_wdata[0];
          end
          10'h002: begin
            thr_lo <= cfg_wdata[11:0];
            thr_hi <= cfg_wdata[27:16];
          end
          10'h003: begin
            unit_interval <= cfg_wdata[23:0];
          end
          10'h004: begin
            kp <= cfg_wdata[3:0];
            ki <= cfg_wdata[12:8];
          end
          10'h005: begin
            tie_limit <= cfg_wdata[17:0];
          end
          10'h006: begin
            ddj_limit <= cfg_wdata[9:0];
            ddj_min_count <= cfg_wdata[27:16];
          end
          10'h007: begin
            tie_scale <= cfg_wdata[3:0];
          end
          10'h008: begin
            release_freeze <= cfg_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // register read data
  always_comb begin
    register_data = 32'd0;
    if (table_access) begin
      register_data = table_snapshot_q;
    end else if (ring_access) begin
      register_data = ring_snapshot_q;
    end else begin
      case (cfg_addr[11:2])
        10'h000: register_data = {31'd0, arm};
        10'h001: register_data = {18'd0, status};
        10'h002: register_data = {4'd0, thr_hi, 4'd0, thr_lo};
        10'h003: register_data = {8'd0, unit_interval};
        10'h004: register_data = {19'd0, ki, 4'd0, kp};
        10'h005: register_data = {14'd0, tie_limit};
        10'h006: register_data = {4'd0, ddj_min_count, 6'd0, ddj_limit};
        10'h007: register_data = {28'd0, tie_scale};
        10'h010: register_data = edge_count;
        10'h011: register_data = lost_words;
        10'h012: register_data = dropped_crossings;
        10'h013: register_data = mark_count;
        10'h014: register_data = marks_dropped;
        10'h015: register_data = clipped_count;
        10'h016: register_data = long_run_count;
        default: register_data = 32'd0;
      endcase
    end
  end

  // table reads wait for a free slot, forcing one after 16 cycles
  assign table_waiting = table_read_pending && !table_issued_q && !clearing;
  assign table_read_issue = table_waiting && slot_free;
  assign edge_hold = table_waiting && table_in_use && (wait_count_q == 5'd16);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_pending <= 1'b0;
      table_issued_q <= 1'b0;
      wait_count_q <= 5'd0;
    end else if (table_low_read) begin
      table_read_pending <= 1'b1;
      table_issued_q <= 1'b0;
      wait_count_q <= 5'd0;
    end else if (table_read_valid) begin
      table_read_pending <= 1'b0;
    end else begin
      if (table_read_issue) begin
        table_issued_q <= 1'b1;
      end
      if (table_waiting && table_in_use && (wait_count_q != 5'd17)) begin
        wait_count_q <= wait_count_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_low_read) begin
      table_read_index <= cfg_addr[9:3];
    end
  end

  // ring reads never wait
  assign ring_read_issue = ring_read_pending && !ring_issued_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read_pending <= 1'b0;
      ring_issued_q <= 1'b0;
    end else if (ring_low_read) begin
      ring_read_pending <= 1'b1;
      ring_issued_q <= 1'b0;
    end else if (ring_read_capture) begin
      ring_read_pending <= 1'b0;
    end else if (ring_read_issue) begin
      ring_issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_low_read) begin
      ring_read_index <= cfg_addr[8:3];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= register_access || table_read_valid || ring_read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_valid) begin
      rdata_q <= table_read_entry[31:0];
    end else if (ring_read_capture) begin
      rdata_q <= ring_rdata[31:0];
    end else if (register_access) begin
      rdata_q <= (cfg_write) ? 32'd0 : register_data;
    end
  end

  // high words of the last low-word reads
  always_ff @(posedge clk) begin
    if (reset) begin
      table_snapshot_q <= 32'd0;
      ring_snapshot_q <= 32'd0;
    end else begin
      if (table_read_valid) begin
        table_snapshot_q <= table_read_entry[63:32];
      end
      if (ring_read_capture) begin
        ring_snapshot_q <= ring_rdata[63:32];
      end
    end
  end

  assign cfg_ack = ack_q && !reset;
  assign cfg_rdata = rdata_q;

endmodule
