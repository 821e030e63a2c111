module tie_edge_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        init,
  input  logic        record_valid,
  input  logic        record_mark,
  input  logic [63:0] record,
  input  logic        release_freeze,
  input  logic        read_issue,
  input  logic [5:0]  read_index,
  output logic        read_capture,
  output logic        ring_ren,
  output logic [5:0]  ring_raddr,
  output logic        ring_wen,
  output logic [5:0]  ring_waddr,
  output logic [63:0] ring_wdata,
  output logic        frozen,
  output logic [5:0]  write_pointer,
  output logic        busy
);

  logic       write;
  logic       read_q;
  logic [5:0] read_index_q;

  // every edge is written until a marked edge freezes the ring
  assign write = record_valid && !frozen;

  always_ff @(posedge clk) begin
    if (reset || init) begin
      write_pointer <= 6'd0;
      frozen <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (write && record_mark) begin
        frozen <= 1'b1;
      end else if (release_freeze) begin
        frozen <= 1'b0;
      end
    end
  end

  always_ff @(negedge clk) begin
    if (reset) begin
      ring_wen <= 1'b0;
    end else begin
      ring_wen <= write;
    end
  end

  always_ff @(negedge clk) begin
    ring_waddr <= write_pointer;
    ring_wdata <= record;
  end

  // register reads use the read port alone
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_q <= read_issue;
      read_capture <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_index_q <= read_index;
    end
  end

  always_ff @(negedge clk) begin
    if (reset) begin
      ring_ren <= 1'b0;
    end else begin
      ring_ren <= read_q;
    end
  end

  always_ff @(negedge clk) begin
    ring_raddr <= read_index_q;
  end

  assign busy = read_q || read_capture;

endmodule
