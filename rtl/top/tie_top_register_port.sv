module tie_top_register_port (
  input  logic             clk,
  input  logic             gclk,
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
  input  logic [31:0]      marks_dropped,
  input  logic             standby,
  input  logic             awake,
  input  logic             branch_enable,
  output logic             active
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
  port_state_t state_next;
  logic [7:0]  cfg_req_next;
  logic        ack_next;
  logic [19:0] flush_timeout_next;
  logic [2:0]  lane_next;
  logic        cfg_write_next;
  logic [11:0] cfg_addr_next;
  logic [31:0] cfg_wdata_next;
  logic [31:0] reg_rdata_next;

  tie_sync2 u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request)
  );

  // global registers
  always_comb begin
    case ({cfg_addr[11:2], 2'b00})
      12'h000: global_rdata = {16'h0002, 8'h00, 8'(tie_pkg::FRAC_BITS)};
      12'h004: global_rdata = {12'h000, flush_timeout};
      12'h008: global_rdata = {16'h0000, active_fill, 4'b0000, standby, merger_stalled, lists_with_stream};
      12'h00C: global_rdata = lists_sent;
      12'h010: global_rdata = lists_dropped;
      12'h014: global_rdata = marks_dropped;
      default: global_rdata = 32'h0000_0000;
    endcase
  end

  // access sequence
  always_comb begin
    state_next = state;
    cfg_req_next = cfg_req;
    ack_next = ack;
    flush_timeout_next = flush_timeout;
    if (reset) begin
      state_next = IDLE;
      cfg_req_next = 8'h00;
      ack_next = 1'b0;
      flush_timeout_next = 20'd1024;
    end else begin
      cfg_req_next = 8'h00;
      case (state)
        IDLE: begin
          if (request && awake) begin
            if (reg_addr[15]) begin
              state_next = GLOBAL;
            end else begin
              state_next = LANE;
              cfg_req_next = 8'h01 << reg_addr[14:12];
            end
          end
        end
        LANE: begin
          if (cfg_ack[lane]) begin
            state_next = DATA;
          end
        end
        GLOBAL: begin
          state_next = DATA;
          if (cfg_write && cfg_addr[11:2] == 10'h001) begin
            flush_timeout_next = cfg_wdata[19:0];
          end
        end
        DATA: begin
          state_next = ACK;
          ack_next = 1'b1;
        end
        ACK: begin
          if (!request) begin
            state_next = IDLE;
            ack_next = 1'b0;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    state <= state_next;
    cfg_req <= cfg_req_next;
    ack <= ack_next;
    flush_timeout <= flush_timeout_next;
  end

  // address and data are stable from request to acknowledge
  always_comb begin
    lane_next = lane;
    cfg_write_next = cfg_write;
    cfg_addr_next = cfg_addr;
    cfg_wdata_next = cfg_wdata;
    if (state == IDLE && request && awake) begin
      lane_next = reg_addr[14:12];
      cfg_write_next = reg_write;
      cfg_addr_next = reg_addr[11:0];
      cfg_wdata_next = reg_wdata;
    end
  end

  always_ff @(posedge gclk) begin
    lane <= lane_next;
    cfg_write <= cfg_write_next;
    cfg_addr <= cfg_addr_next;
    cfg_wdata <= cfg_wdata_next;
  end

  always_comb begin
    reg_rdata_next = reg_rdata;
    if (state == LANE && cfg_ack[lane]) begin
      reg_rdata_next = cfg_rdata[lane];
    end else if (state == GLOBAL && cfg_write) begin
      reg_rdata_next = 32'h0000_0000;
    end else if (state == GLOBAL) begin
      reg_rdata_next = global_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    reg_rdata <= reg_rdata_next;
  end

  assign reg_ack = ack & !reset;

  // An access from request to acknowledge. A new request waits for awake, one cycle after
  // this term has woken the branch.
  assign active = request | (state != IDLE);

  // A closed branch must find every register holding. Case equality passes the unknown
  // enable before reset and an unknown value that is held.
  always @(posedge clk) begin
    if (branch_enable === 1'b0) begin
      state_held: assert (state_next === state);
      cfg_req_held: assert (cfg_req_next === cfg_req);
      ack_held: assert (ack_next === ack);
      flush_timeout_held: assert (flush_timeout_next === flush_timeout);
      lane_held: assert (lane_next === lane);
      cfg_write_held: assert (cfg_write_next === cfg_write);
      cfg_addr_held: assert (cfg_addr_next === cfg_addr);
      cfg_wdata_held: assert (cfg_wdata_next === cfg_wdata);
      reg_rdata_held: assert (reg_rdata_next === reg_rdata);
    end
  end

endmodule
