module tie_tb_reg_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  real core_period_ns = 1.111;
  logic [15:0] pending_address = 0;
  int errors = 0;
  bit busy = 0;
  realtime last_rdata_change = 0;
  realtime core_release = 0;
  int cycles_since_release = 1000;
  longint accesses = 0;
  realtime last_latency_ns = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns register port: %s", $realtime, message);
  endfunction

  int ack_rises = 0;

  always @(reg_rdata) last_rdata_change = $realtime;

  realtime last_ack_time = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
    last_ack_time = $realtime;
  end

  // no acknowledge while the core domain is in reset or in its hold after release
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles_since_release = 0;
    end else if (cycles_since_release < 1000) begin
      cycles_since_release++;
    end
    if ((!core_rst_n || cycles_since_release < 8) && reg_ack === 1'b1) begin
      fail($sformatf("reg_ack high in core reset (%0d cycles after release)", cycles_since_release));
    end
  end

  always @(negedge core_rst_n) begin
    #0.05;
    if (reg_ack !== 1'b0) fail("reg_ack not low at core reset assertion");
  end

  task automatic lock();
    while (busy) @(busy);
    busy = 1;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    realtime request_time;
    lock();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #(0.05 + ($urandom % 400) / 1000.0);
    reg_req = 1'b1;
    request_time = $realtime;
    pending_address = address;
    wait (reg_ack === 1'b1);
    #0.01;
    begin
      if (!write && $realtime - last_rdata_change < 0.9 * core_period_ns - 0.06) begin
        fail($sformatf("reg_rdata changed %0.3f ns before reg_ack for 0x%04h",
                       $realtime - last_rdata_change, address));
      end
      read_data = reg_rdata;
    end
    last_latency_ns = $realtime - request_time;
    #(0.05 + ($urandom % 300) / 1000.0);
    reg_req = 1'b0;

    // address and data need only hold until the acknowledge
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
    wait (reg_ack === 1'b0);
    accesses++;
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  // a request raised at a chosen time, for accesses that a reset interrupts
  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    lock();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #0.02;
    reg_req = 1'b1;
  endtask

  task automatic drop_raised();
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    busy = 0;
  endtask

  task automatic finish_raised(output logic [31:0] read_data, output bit acknowledged);
    wait (reg_ack === 1'b1);
    #0.01;
    acknowledged = 1'b1;
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    busy = 0;
  endtask

endmodule
