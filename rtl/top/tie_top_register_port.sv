module tie_top_register_port (
  input  logic             clk,
  input  logic             reset,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [7:0]       cfg_req,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,
  output logic [19:0]      flush_timeout,
  input  logic [1:0]       lists_with_stream,
  input  logic             merger_stalled,
  input  logic [7:0]       active_fill,
  input  logic [31:0]      lists_sent,
  input  logic [31:0]      lists_dropped,
  input  logic [31:0]      marks_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    LANE,
    GLOBAL,
    DATA,
    ACK
  } port_state_t;

  port_state_t state;
  logic        request;
  logic [2:0]  lane;
  logic        ack;
  logic [31:0] global_rdata;

  tie_sync2 u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request)
  );

  // global registers
  always_comb begin
    case ({cfg_addr[11:2], 2'b00})
      12'h000: global_rdata = {16'h0001, 8'h00, 8'(tie_pkg::FRAC_BITS)};
      12'h004: global_rdata = {12'h000, flush_timeout};
      12'h008: global_rdata = {16'h0000, active_fill, 5'b00000, merger_stalled, lists_with_stream};
      12'h00C: global_rdata = lists_sent;
      12'h010: global_rdata = lists_dropped;
      12'h014: global_rdata = marks_dropped;
      default: global_rdata = 32'h0000_0000;
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cfg_req <= 8'h00;
      ack <= 1'b0;
      flush_timeout <= 20'd1024;
    end else begin
      cfg_req <= 8'h00;
      case (state)
        IDLE: begin
          if (request) begin
            if (reg_addr[15]) begin
              state <= GLOBAL;
            end else begin
              state <= LANE;
              cfg_req <= 8'h01 << reg_addr[14:12];
            end
          end
        end
        LANE: begin
          if (cfg_ack[lane]) begin
            state <= DATA;
          end
        end
        GLOBAL: begin
          state <= DATA;
          if (cfg_write && cfg_addr[11:2] == 10'h001) begin
            flush_timeout <= cfg_wdata[19:0];
          end
        end
        DATA: begin
          state <= ACK;
          ack <= 1'b1;
        end
        ACK: begin
          if (!request) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address and data are stable from request to acknowledge
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      lane <= reg_addr[14:12];
      cfg_write <= reg_write;
      cfg_addr <= reg_addr[11:0];
      cfg_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LANE && cfg_ack[lane]) begin
      reg_rdata <= cfg_rdata[lane];
    end else if (state == GLOBAL && cfg_write) begin
      reg_rdata <= 32'h0000_0000;
    end else if (state == GLOBAL) begin
      reg_rdata <= global_rdata;
    end
  end

  assign reg_ack = ack & !reset;

endmodule
