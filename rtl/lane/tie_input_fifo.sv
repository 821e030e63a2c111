module tie_input_fifo (
  input  logic         adc_clk,
  input  logic         adc_gclk,
  input  logic         write_offer,
  input  logic [103:0] write_data,
  input  logic         write_clear,
  input  logic         core_clk,
  input  logic         core_gclk,
  input  logic         read_hold,
  input  logic         read_flush,
  input  logic         read_enable,
  output logic         read_ready,
  output logic         fifo_empty,
  output logic [103:0] read_data
);

  logic [103:0] entry_q [8];
  logic [3:0]   write_pointer_q;
  logic [3:0]   write_gray_q;
  logic [3:0]   write_pointer_next;
  logic [3:0]   read_gray_adc;
  logic [3:0]   read_pointer_adc;
  logic         write_full;
  logic         write_accept;
  logic [3:0]   read_pointer_q;
  logic [3:0]   read_gray_q;
  logic [3:0]   read_pointer_next;
  logic [3:0]   write_gray_core;
  logic [3:0]   write_pointer_core;

  // write side
  tie_sync2 #(.WIDTH(4)) u_read_gray_sync (
    .clk (adc_clk),
    .d   (read_gray_q),
    .q   (read_gray_adc)
  );

  assign read_pointer_adc = {
    read_gray_adc[3],
    ^read_gray_adc[3:2],
    ^read_gray_adc[3:1],
    ^read_gray_adc[3:0]
  };
  assign write_full = (write_pointer_q ^ read_pointer_adc) == 4'b1000;
  assign write_accept = write_offer & !write_full;
  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge adc_gclk) begin
    if (write_clear) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge adc_gclk) begin
    if (write_accept) begin
      entry_q[write_pointer_q[2:0]] <= write_data;
    end
  end

  // read side
  tie_sync2 #(.WIDTH(4)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  assign write_pointer_core = {
    write_gray_core[3],
    ^write_gray_core[3:2],
    ^write_gray_core[3:1],
    ^write_gray_core[3:0]
  };
  assign fifo_empty = write_pointer_core == read_pointer_q;
  // no read on the flush edge
  assign read_ready = !fifo_empty & !read_hold & !read_flush;
  assign read_pointer_next = read_pointer_q + 4'd1;

  // an arming flush drops every word written before it
  always_ff @(posedge core_gclk) begin
    if (read_hold) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read_flush) begin
      read_pointer_q <= write_pointer_core;
      read_gray_q <= write_gray_core;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_data = entry_q[read_pointer_q[2:0]];

endmodule
