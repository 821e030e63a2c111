module tie_top (
  input  logic        adc_clk0,
  input  logic        adc_clk1,
  input  logic        adc_clk2,
  input  logic        adc_clk3,
  input  logic        adc_clk4,
  input  logic        adc_clk5,
  input  logic        adc_clk6,
  input  logic        adc_clk7,
  input  logic        adc_rst_n0,
  input  logic        adc_rst_n1,
  input  logic        adc_rst_n2,
  input  logic        adc_rst_n3,
  input  logic        adc_rst_n4,
  input  logic        adc_rst_n5,
  input  logic        adc_rst_n6,
  input  logic        adc_rst_n7,
  input  logic [95:0] adc_data0,
  input  logic [95:0] adc_data1,
  input  logic [95:0] adc_data2,
  input  logic [95:0] adc_data3,
  input  logic [95:0] adc_data4,
  input  logic [95:0] adc_data5,
  input  logic [95:0] adc_data6,
  input  logic [95:0] adc_data7,
  input  logic        timebase_start,
  input  logic [47:0] timebase_epoch,
  output logic [63:0] mark_tdata,
  output logic        mark_tvalid,
  output logic        mark_tlast,
  input  logic        mark_tready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             core_root;
  logic             mem_root;
  logic [7:0]       adc_root;
  logic             core_rst_sync_n;
  logic             mem_rst_sync_n;
  logic             core_reset;
  logic             mem_reset;
  logic             core_reset_flag;
  logic             mem_reset_flag;
  logic             merger_gclk;
  logic             branch_wake;
  logic             branch_standby;
  logic             branch_awake;
  logic             branch_enable;
  logic             branch_centre_gclk;
  logic [7:0]       branch_lane_gclk;
  logic             port_active;
  logic             timebase_active;
  logic             merger_wake;
  logic             stream_gclk;
  logic             merger_enable;
  logic             stream_enable;
  logic             lane_start;
  logic [47:0]      lane_epoch;
  logic [7:0]       cfg_req;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_ack;
  logic [7:0][31:0] cfg_rdata;
  logic [19:0]      flush_timeout;
  logic [7:0]       pt_clk_en;
  logic [7:0]       pt_gclk;
  logic [7:0]       pt_ren;
  logic [7:0][6:0]  pt_raddr;
  logic [7:0][63:0] pt_rdata;
  logic [7:0]       pt_wen;
  logic [7:0][6:0]  pt_waddr;
  logic [7:0][63:0] pt_wdata;
  logic [7:0]       ring_clk_en;
  logic [7:0]       ring_gclk;
  logic [7:0]       ring_ren;
  logic [7:0][5:0]  ring_raddr;
  logic [7:0][63:0] ring_rdata;
  logic [7:0]       ring_wen;
  logic [7:0][5:0]  ring_waddr;
  logic [7:0][63:0] ring_wdata;
  logic [7:0]       mark_valid;
  logic [7:0]       mark_ready;
  logic [7:0][60:0] mark_data;
  logic [7:0]       mark_active;
  logic [8:0][3:0]  scan_chain;
  logic             list_a_write_enable;
  logic             list_b_write_enable;
  logic             list_a_read_enable;
  logic             list_b_read_enable;
  logic             list_a_write_gclk;
  logic             list_b_write_gclk;
  logic             list_a_read_gclk;
  logic             list_b_read_gclk;
  logic             list_a_wen;
  logic             list_b_wen;
  logic [6:0]       list_waddr;
  logic [63:0]      list_wdata;
  logic             list_a_ren;
  logic             list_b_ren;
  logic [6:0]       list_raddr;
  logic [63:0]      list_a_rdata;
  logic [63:0]      list_b_rdata;
  logic [1:0]       hand_pointer;
  logic [1:0]       return_pointer;
  logic [7:0]       list_a_count;
  logic [7:0]       list_b_count;
  logic             list_a_dropped;
  logic             list_b_dropped;
  logic             stream_discard;
  logic [1:0]       lists_with_stream;
  logic             merger_stalled;
  logic [7:0]       active_fill;
  logic [31:0]      lists_sent;
  logic [31:0]      lists_dropped;
  logic [31:0]      marks_dropped;

  // clock roots, scan_clk in test mode
  tie_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  tie_clock_mux u_mem_clock_mux (
    .func_clk  (mem_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mem_root)
  );

  tie_clock_mux u_adc_clock_mux0 (
    .func_clk  (adc_clk0),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[0])
  );

  tie_clock_mux u_adc_clock_mux1 (
    .func_clk  (adc_clk1),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[1])
  );

  tie_clock_mux u_adc_clock_mux2 (
    .func_clk  (adc_clk2),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[2])
  );

  tie_clock_mux u_adc_clock_mux3 (
    .func_clk  (adc_clk3),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[3])
  );

  tie_clock_mux u_adc_clock_mux4 (
    .func_clk  (adc_clk4),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[4])
  );

  tie_clock_mux u_adc_clock_mux5 (
    .func_clk  (adc_clk5),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[5])
  );

  tie_clock_mux u_adc_clock_mux6 (
    .func_clk  (adc_clk6),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[6])
  );

  tie_clock_mux u_adc_clock_mux7 (
    .func_clk  (adc_clk7),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_root[7])
  );

  // resets of the top's own domains
  tie_reset_sync u_core_reset_sync (
    .clk       (core_root),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  tie_top_reset_hold u_core_reset_hold (
    .clk          (core_root),
    .rst_n        (core_rst_sync_n),
    .reset_active (core_reset),
    .reset_flag   (core_reset_flag)
  );

  tie_reset_sync u_mem_reset_sync (
    .clk       (mem_root),
    .arst_n    (mem_rst_n),
    .test_mode (test_mode),
    .rst_n     (mem_rst_sync_n)
  );

  tie_top_reset_hold u_mem_reset_hold (
    .clk          (mem_root),
    .rst_n        (mem_rst_sync_n),
    .reset_active (mem_reset),
    .reset_flag   (mem_reset_flag)
  );

  // Branch gate of the top's own core_clk sinks: the memory gates, the merger, the timebase's
  // centre stage and the register port. The lanes' core_clk pins, the reset and request
  // synchronizers, the timebase's west stage and the enable's register stay on the free clock.
  // The wake terms look one cycle ahead of every change behind the gate; the register makes
  // them the enable of the next edge, and the reset-active term opens the gate at once.
  assign branch_wake = core_reset | port_active | timebase_active | merger_wake
                     | (|pt_clk_en) | (|ring_clk_en);

  // every wake term but the register port's own, for MARK_STATUS
  assign branch_standby = !(core_reset | timebase_active | merger_wake | (|pt_clk_en) | (|ring_clk_en));

  tie_top_branch_enable u_branch_enable (
    .clk    (core_root),
    .reset  (core_reset),
    .wake   (branch_wake),
    .awake  (branch_awake),
    .enable (branch_enable)
  );

  // one copy of the gate for the centre, one at each lane's memories, on the one enable
  tie_clock_gate u_branch_gate_centre (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_centre_gclk)
  );

  tie_clock_gate u_branch_gate_lane0 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[0])
  );

  tie_clock_gate u_branch_gate_lane1 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[1])
  );

  tie_clock_gate u_branch_gate_lane2 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[2])
  );

  tie_clock_gate u_branch_gate_lane3 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[3])
  );

  tie_clock_gate u_branch_gate_lane4 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[4])
  );

  tie_clock_gate u_branch_gate_lane5 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[5])
  );

  tie_clock_gate u_branch_gate_lane6 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[6])
  );

  tie_clock_gate u_branch_gate_lane7 (
    .clk         (core_root),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_lane_gclk[7])
  );

  // branch gates of the mark path
  tie_clock_gate u_merger_clock_gate (
    .clk         (branch_centre_gclk),
    .enable      (merger_enable),
    .test_enable (scan_en),
    .gclk        (merger_gclk)
  );

  tie_clock_gate u_stream_clock_gate (
    .clk         (mem_root),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gclk        (stream_gclk)
  );

  tie_top_timebase u_timebase (
    .clk            (core_root),
    .gclk           (branch_centre_gclk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .timebase_start (timebase_start),
    .timebase_epoch (timebase_epoch),
    .lane_start     (lane_start),
    .lane_epoch     (lane_epoch),
    .branch_enable  (branch_enable | scan_en),
    .active         (timebase_active)
  );

  tie_top_register_port u_register_port (
    .clk               (core_root),
    .gclk              (branch_centre_gclk),
    .reset             (core_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .flush_timeout     (flush_timeout),
    .lists_with_stream (lists_with_stream),
    .merger_stalled    (merger_stalled),
    .active_fill       (active_fill),
    .lists_sent        (lists_sent),
    .lists_dropped     (lists_dropped),
    .marks_dropped     (marks_dropped),
    .standby           (branch_standby),
    .awake             (branch_awake),
    .branch_enable     (branch_enable | scan_en),
    .active            (port_active)
  );

  // lanes, scan chains in channel order
  assign scan_chain[0] = scan_in;

  tie_lane u_lane0 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[0]),
    .adc_rst_n      (adc_rst_n0),
    .adc_data       (adc_data0),
    .pt_clk_en      (pt_clk_en[0]),
    .pt_ren         (pt_ren[0]),
    .pt_raddr       (pt_raddr[0]),
    .pt_rdata       (pt_rdata[0]),
    .pt_wen         (pt_wen[0]),
    .pt_waddr       (pt_waddr[0]),
    .pt_wdata       (pt_wdata[0]),
    .ring_clk_en    (ring_clk_en[0]),
    .ring_ren       (ring_ren[0]),
    .ring_raddr     (ring_raddr[0]),
    .ring_rdata     (ring_rdata[0]),
    .ring_wen       (ring_wen[0]),
    .ring_waddr     (ring_waddr[0]),
    .ring_wdata     (ring_wdata[0]),
    .mark_valid     (mark_valid[0]),
    .mark_ready     (mark_ready[0]),
    .mark_data      (mark_data[0]),
    .mark_active    (mark_active[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  tie_lane u_lane1 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[1]),
    .adc_rst_n      (adc_rst_n1),
    .adc_data       (adc_data1),
    .pt_clk_en      (pt_clk_en[1]),
    .pt_ren         (pt_ren[1]),
    .pt_raddr       (pt_raddr[1]),
    .pt_rdata       (pt_rdata[1]),
    .pt_wen         (pt_wen[1]),
    .pt_waddr       (pt_waddr[1]),
    .pt_wdata       (pt_wdata[1]),
    .ring_clk_en    (ring_clk_en[1]),
    .ring_ren       (ring_ren[1]),
    .ring_raddr     (ring_raddr[1]),
    .ring_rdata     (ring_rdata[1]),
    .ring_wen       (ring_wen[1]),
    .ring_waddr     (ring_waddr[1]),
    .ring_wdata     (ring_wdata[1]),
    .mark_valid     (mark_valid[1]),
    .mark_ready     (mark_ready[1]),
    .mark_data      (mark_data[1]),
    .mark_active    (mark_active[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  tie_lane u_lane2 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[2]),
    .adc_rst_n      (adc_rst_n2),
    .adc_data       (adc_data2),
    .pt_clk_en      (pt_clk_en[2]),
    .pt_ren         (pt_ren[2]),
    .pt_raddr       (pt_raddr[2]),
    .pt_rdata       (pt_rdata[2]),
    .pt_wen         (pt_wen[2]),
    .pt_waddr       (pt_waddr[2]),
    .pt_wdata       (pt_wdata[2]),
    .ring_clk_en    (ring_clk_en[2]),
    .ring_ren       (ring_ren[2]),
    .ring_raddr     (ring_raddr[2]),
    .ring_rdata     (ring_rdata[2]),
    .ring_wen       (ring_wen[2]),
    .ring_waddr     (ring_waddr[2]),
    .ring_wdata     (ring_wdata[2]),
    .mark_valid     (mark_valid[2]),
    .mark_ready     (mark_ready[2]),
    .mark_data      (mark_data[2]),
    .mark_active    (mark_active[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  tie_lane u_lane3 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[3]),
    .adc_rst_n      (adc_rst_n3),
    .adc_data       (adc_data3),
    .pt_clk_en      (pt_clk_en[3]),
    .pt_ren         (pt_ren[3]),
    .pt_raddr       (pt_raddr[3]),
    .pt_rdata       (pt_rdata[3]),
    .pt_wen         (pt_wen[3]),
    .pt_waddr       (pt_waddr[3]),
    .pt_wdata       (pt_wdata[3]),
    .ring_clk_en    (ring_clk_en[3]),
    .ring_ren       (ring_ren[3]),
    .ring_raddr     (ring_raddr[3]),
    .ring_rdata     (ring_rdata[3]),
    .ring_wen       (ring_wen[3]),
    .ring_waddr     (ring_waddr[3]),
    .ring_wdata     (ring_wdata[3]),
    .mark_valid     (mark_valid[3]),
    .mark_ready     (mark_ready[3]),
    .mark_data      (mark_data[3]),
    .mark_active    (mark_active[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  tie_lane u_lane4 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[4]),
    .adc_rst_n      (adc_rst_n4),
    .adc_data       (adc_data4),
    .pt_clk_en      (pt_clk_en[4]),
    .pt_ren         (pt_ren[4]),
    .pt_raddr       (pt_raddr[4]),
    .pt_rdata       (pt_rdata[4]),
    .pt_wen         (pt_wen[4]),
    .pt_waddr       (pt_waddr[4]),
    .pt_wdata       (pt_wdata[4]),
    .ring_clk_en    (ring_clk_en[4]),
    .ring_ren       (ring_ren[4]),
    .ring_raddr     (ring_raddr[4]),
    .ring_rdata     (ring_rdata[4]),
    .ring_wen       (ring_wen[4]),
    .ring_waddr     (ring_waddr[4]),
    .ring_wdata     (ring_wdata[4]),
    .mark_valid     (mark_valid[4]),
    .mark_ready     (mark_ready[4]),
    .mark_data      (mark_data[4]),
    .mark_active    (mark_active[4]),
    .cfg_req        (cfg_req[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  tie_lane u_lane5 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[5]),
    .adc_rst_n      (adc_rst_n5),
    .adc_data       (adc_data5),
    .pt_clk_en      (pt_clk_en[5]),
    .pt_ren         (pt_ren[5]),
    .pt_raddr       (pt_raddr[5]),
    .pt_rdata       (pt_rdata[5]),
    .pt_wen         (pt_wen[5]),
    .pt_waddr       (pt_waddr[5]),
    .pt_wdata       (pt_wdata[5]),
    .ring_clk_en    (ring_clk_en[5]),
    .ring_ren       (ring_ren[5]),
    .ring_raddr     (ring_raddr[5]),
    .ring_rdata     (ring_rdata[5]),
    .ring_wen       (ring_wen[5]),
    .ring_waddr     (ring_waddr[5]),
    .ring_wdata     (ring_wdata[5]),
    .mark_valid     (mark_valid[5]),
    .mark_ready     (mark_ready[5]),
    .mark_data      (mark_data[5]),
    .mark_active    (mark_active[5]),
    .cfg_req        (cfg_req[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  tie_lane u_lane6 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[6]),
    .adc_rst_n      (adc_rst_n6),
    .adc_data       (adc_data6),
    .pt_clk_en      (pt_clk_en[6]),
    .pt_ren         (pt_ren[6]),
    .pt_raddr       (pt_raddr[6]),
    .pt_rdata       (pt_rdata[6]),
    .pt_wen         (pt_wen[6]),
    .pt_waddr       (pt_waddr[6]),
    .pt_wdata       (pt_wdata[6]),
    .ring_clk_en    (ring_clk_en[6]),
    .ring_ren       (ring_ren[6]),
    .ring_raddr     (ring_raddr[6]),
    .ring_rdata     (ring_rdata[6]),
    .ring_wen       (ring_wen[6]),
    .ring_waddr     (ring_waddr[6]),
    .ring_wdata     (ring_wdata[6]),
    .mark_valid     (mark_valid[6]),
    .mark_ready     (mark_ready[6]),
    .mark_data      (mark_data[6]),
    .mark_active    (mark_active[6]),
    .cfg_req        (cfg_req[6]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  tie_lane u_lane7 (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_root[7]),
    .adc_rst_n      (adc_rst_n7),
    .adc_data       (adc_data7),
    .pt_clk_en      (pt_clk_en[7]),
    .pt_ren         (pt_ren[7]),
    .pt_raddr       (pt_raddr[7]),
    .pt_rdata       (pt_rdata[7]),
    .pt_wen         (pt_wen[7]),
    .pt_waddr       (pt_waddr[7]),
    .pt_wdata       (pt_wdata[7]),
    .ring_clk_en    (ring_clk_en[7]),
    .ring_ren       (ring_ren[7]),
    .ring_raddr     (ring_raddr[7]),
    .ring_rdata     (ring_rdata[7]),
    .ring_wen       (ring_wen[7]),
    .ring_waddr     (ring_waddr[7]),
    .ring_wdata     (ring_wdata[7]),
    .mark_valid     (mark_valid[7]),
    .mark_ready     (mark_ready[7]),
    .mark_data      (mark_data[7]),
    .mark_active    (mark_active[7]),
    .cfg_req        (cfg_req[7]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .timebase_start (lane_start),
    .timebase_epoch (lane_epoch),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  assign scan_out = scan_chain[8];

  // pattern tables and edge rings, both ports on the lane's gated clock
  tie_clock_gate u_pattern_table_gate0 (
    .clk         (branch_lane_gclk[0]),
    .enable      (pt_clk_en[0]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[0])
  );

  tie_sram_128x64 u_pattern_table0 (
    .rclk  (pt_gclk[0]),
    .ren   (pt_ren[0]),
    .raddr (pt_raddr[0]),
    .rdata (pt_rdata[0]),
    .wclk  (pt_gclk[0]),
    .wen   (pt_wen[0]),
    .waddr (pt_waddr[0]),
    .wdata (pt_wdata[0])
  );

  tie_clock_gate u_edge_ring_gate0 (
    .clk         (branch_lane_gclk[0]),
    .enable      (ring_clk_en[0]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[0])
  );

  tie_sram_64x64 u_edge_ring0 (
    .rclk  (ring_gclk[0]),
    .ren   (ring_ren[0]),
    .raddr (ring_raddr[0]),
    .rdata (ring_rdata[0]),
    .wclk  (ring_gclk[0]),
    .wen   (ring_wen[0]),
    .waddr (ring_waddr[0]),
    .wdata (ring_wdata[0])
  );

  tie_clock_gate u_pattern_table_gate1 (
    .clk         (branch_lane_gclk[1]),
    .enable      (pt_clk_en[1]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[1])
  );

  tie_sram_128x64 u_pattern_table1 (
    .rclk  (pt_gclk[1]),
    .ren   (pt_ren[1]),
    .raddr (pt_raddr[1]),
    .rdata (pt_rdata[1]),
    .wclk  (pt_gclk[1]),
    .wen   (pt_wen[1]),
    .waddr (pt_waddr[1]),
    .wdata (pt_wdata[1])
  );

  tie_clock_gate u_edge_ring_gate1 (
    .clk         (branch_lane_gclk[1]),
    .enable      (ring_clk_en[1]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[1])
  );

  tie_sram_64x64 u_edge_ring1 (
    .rclk  (ring_gclk[1]),
    .ren   (ring_ren[1]),
    .raddr (ring_raddr[1]),
    .rdata (ring_rdata[1]),
    .wclk  (ring_gclk[1]),
    .wen   (ring_wen[1]),
    .waddr (ring_waddr[1]),
    .wdata (ring_wdata[1])
  );

  tie_clock_gate u_pattern_table_gate2 (
    .clk         (branch_lane_gclk[2]),
    .enable      (pt_clk_en[2]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[2])
  );

  tie_sram_128x64 u_pattern_table2 (
    .rclk  (pt_gclk[2]),
    .ren   (pt_ren[2]),
    .raddr (pt_raddr[2]),
    .rdata (pt_rdata[2]),
    .wclk  (pt_gclk[2]),
    .wen   (pt_wen[2]),
    .waddr (pt_waddr[2]),
    .wdata (pt_wdata[2])
  );

  tie_clock_gate u_edge_ring_gate2 (
    .clk         (branch_lane_gclk[2]),
    .enable      (ring_clk_en[2]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[2])
  );

  tie_sram_64x64 u_edge_ring2 (
    .rclk  (ring_gclk[2]),
    .ren   (ring_ren[2]),
    .raddr (ring_raddr[2]),
    .rdata (ring_rdata[2]),
    .wclk  (ring_gclk[2]),
    .wen   (ring_wen[2]),
    .waddr (ring_waddr[2]),
    .wdata (ring_wdata[2])
  );

  tie_clock_gate u_pattern_table_gate3 (
    .clk         (branch_lane_gclk[3]),
    .enable      (pt_clk_en[3]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[3])
  );

  tie_sram_128x64 u_pattern_table3 (
    .rclk  (pt_gclk[3]),
    .ren   (pt_ren[3]),
    .raddr (pt_raddr[3]),
    .rdata (pt_rdata[3]),
    .wclk  (pt_gclk[3]),
    .wen   (pt_wen[3]),
    .waddr (pt_waddr[3]),
    .wdata (pt_wdata[3])
  );

  tie_clock_gate u_edge_ring_gate3 (
    .clk         (branch_lane_gclk[3]),
    .enable      (ring_clk_en[3]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[3])
  );

  tie_sram_64x64 u_edge_ring3 (
    .rclk  (ring_gclk[3]),
    .ren   (ring_ren[3]),
    .raddr (ring_raddr[3]),
    .rdata (ring_rdata[3]),
    .wclk  (ring_gclk[3]),
    .wen   (ring_wen[3]),
    .waddr (ring_waddr[3]),
    .wdata (ring_wdata[3])
  );

  tie_clock_gate u_pattern_table_gate4 (
    .clk         (branch_lane_gclk[4]),
    .enable      (pt_clk_en[4]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[4])
  );

  tie_sram_128x64 u_pattern_table4 (
    .rclk  (pt_gclk[4]),
    .ren   (pt_ren[4]),
    .raddr (pt_raddr[4]),
    .rdata (pt_rdata[4]),
    .wclk  (pt_gclk[4]),
    .wen   (pt_wen[4]),
    .waddr (pt_waddr[4]),
    .wdata (pt_wdata[4])
  );

  tie_clock_gate u_edge_ring_gate4 (
    .clk         (branch_lane_gclk[4]),
    .enable      (ring_clk_en[4]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[4])
  );

  tie_sram_64x64 u_edge_ring4 (
    .rclk  (ring_gclk[4]),
    .ren   (ring_ren[4]),
    .raddr (ring_raddr[4]),
    .rdata (ring_rdata[4]),
    .wclk  (ring_gclk[4]),
    .wen   (ring_wen[4]),
    .waddr (ring_waddr[4]),
    .wdata (ring_wdata[4])
  );

  tie_clock_gate u_pattern_table_gate5 (
    .clk         (branch_lane_gclk[5]),
    .enable      (pt_clk_en[5]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[5])
  );

  tie_sram_128x64 u_pattern_table5 (
    .rclk  (pt_gclk[5]),
    .ren   (pt_ren[5]),
    .raddr (pt_raddr[5]),
    .rdata (pt_rdata[5]),
    .wclk  (pt_gclk[5]),
    .wen   (pt_wen[5]),
    .waddr (pt_waddr[5]),
    .wdata (pt_wdata[5])
  );

  tie_clock_gate u_edge_ring_gate5 (
    .clk         (branch_lane_gclk[5]),
    .enable      (ring_clk_en[5]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[5])
  );

  tie_sram_64x64 u_edge_ring5 (
    .rclk  (ring_gclk[5]),
    .ren   (ring_ren[5]),
    .raddr (ring_raddr[5]),
    .rdata (ring_rdata[5]),
    .wclk  (ring_gclk[5]),
    .wen   (ring_wen[5]),
    .waddr (ring_waddr[5]),
    .wdata (ring_wdata[5])
  );

  tie_clock_gate u_pattern_table_gate6 (
    .clk         (branch_lane_gclk[6]),
    .enable      (pt_clk_en[6]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[6])
  );

  tie_sram_128x64 u_pattern_table6 (
    .rclk  (pt_gclk[6]),
    .ren   (pt_ren[6]),
    .raddr (pt_raddr[6]),
    .rdata (pt_rdata[6]),
    .wclk  (pt_gclk[6]),
    .wen   (pt_wen[6]),
    .waddr (pt_waddr[6]),
    .wdata (pt_wdata[6])
  );

  tie_clock_gate u_edge_ring_gate6 (
    .clk         (branch_lane_gclk[6]),
    .enable      (ring_clk_en[6]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[6])
  );

  tie_sram_64x64 u_edge_ring6 (
    .rclk  (ring_gclk[6]),
    .ren   (ring_ren[6]),
    .raddr (ring_raddr[6]),
    .rdata (ring_rdata[6]),
    .wclk  (ring_gclk[6]),
    .wen   (ring_wen[6]),
    .waddr (ring_waddr[6]),
    .wdata (ring_wdata[6])
  );

  tie_clock_gate u_pattern_table_gate7 (
    .clk         (branch_lane_gclk[7]),
    .enable      (pt_clk_en[7]),
    .test_enable (scan_en),
    .gclk        (pt_gclk[7])
  );

  tie_sram_128x64 u_pattern_table7 (
    .rclk  (pt_gclk[7]),
    .ren   (pt_ren[7]),
    .raddr (pt_raddr[7]),
    .rdata (pt_rdata[7]),
    .wclk  (pt_gclk[7]),
    .wen   (pt_wen[7]),
    .waddr (pt_waddr[7]),
    .wdata (pt_wdata[7])
  );

  tie_clock_gate u_edge_ring_gate7 (
    .clk         (branch_lane_gclk[7]),
    .enable      (ring_clk_en[7]),
    .test_enable (scan_en),
    .gclk        (ring_gclk[7])
  );

  tie_sram_64x64 u_edge_ring7 (
    .rclk  (ring_gclk[7]),
    .ren   (ring_ren[7]),
    .raddr (ring_raddr[7]),
    .rdata (ring_rdata[7]),
    .wclk  (ring_gclk[7]),
    .wen   (ring_wen[7]),
    .waddr (ring_waddr[7]),
    .wdata (ring_wdata[7])
  );

  // mark merger and lists on core_clk
  tie_top_mark_merger u_mark_merger (
    .clk                 (core_root),
    .gclk                (merger_gclk),
    .reset               (core_reset),
    .mark_valid          (mark_valid),
    .mark_active         (mark_active),
    .mark_data           (mark_data),
    .mark_ready          (mark_ready),
    .flush_timeout       (flush_timeout),
    .merger_enable       (merger_enable),
    .list_a_write_enable (list_a_write_enable),
    .list_b_write_enable (list_b_write_enable),
    .list_a_wen          (list_a_wen),
    .list_b_wen          (list_b_wen),
    .list_waddr          (list_waddr),
    .list_wdata          (list_wdata),
    .hand_pointer        (hand_pointer),
    .list_a_count        (list_a_count),
    .list_b_count        (list_b_count),
    .return_pointer      (return_pointer),
    .list_a_dropped      (list_a_dropped),
    .list_b_dropped      (list_b_dropped),
    .stream_discard      (stream_discard),
    .stream_reset        (mem_reset_flag),
    .lists_with_stream   (lists_with_stream),
    .merger_stalled      (merger_stalled),
    .active_fill         (active_fill),
    .lists_sent          (lists_sent),
    .lists_dropped       (lists_dropped),
    .marks_dropped       (marks_dropped),
    .awake               (branch_awake),
    .branch_enable       (branch_enable | scan_en),
    .wake                (merger_wake)
  );

  tie_clock_gate u_mark_list_a_write_gate (
    .clk         (branch_centre_gclk),
    .enable      (list_a_write_enable),
    .test_enable (scan_en),
    .gclk        (list_a_write_gclk)
  );

  tie_clock_gate u_mark_list_b_write_gate (
    .clk         (branch_centre_gclk),
    .enable      (list_b_write_enable),
    .test_enable (scan_en),
    .gclk        (list_b_write_gclk)
  );

  tie_clock_gate u_mark_list_a_read_gate (
    .clk         (mem_root),
    .enable      (list_a_read_enable),
    .test_enable (scan_en),
    .gclk        (list_a_read_gclk)
  );

  tie_clock_gate u_mark_list_b_read_gate (
    .clk         (mem_root),
    .enable      (list_b_read_enable),
    .test_enable (scan_en),
    .gclk        (list_b_read_gclk)
  );

  tie_sram_128x64 u_mark_list_a (
    .rclk  (list_a_read_gclk),
    .ren   (list_a_ren),
    .raddr (list_raddr),
    .rdata (list_a_rdata),
    .wclk  (list_a_write_gclk),
    .wen   (list_a_wen),
    .waddr (list_waddr),
    .wdata (list_wdata)
  );

  tie_sram_128x64 u_mark_list_b (
    .rclk  (list_b_read_gclk),
    .ren   (list_b_ren),
    .raddr (list_raddr),
    .rdata (list_b_rdata),
    .wclk  (list_b_write_gclk),
    .wen   (list_b_wen),
    .waddr (list_waddr),
    .wdata (list_wdata)
  );

  // stream on mem_clk
  tie_top_mark_stream u_mark_stream (
    .clk                (mem_root),
    .gclk               (stream_gclk),
    .reset              (mem_reset),
    .hand_pointer       (hand_pointer),
    .list_a_count       (list_a_count),
    .list_b_count       (list_b_count),
    .merger_reset       (core_reset_flag),
    .return_pointer     (return_pointer),
    .list_a_dropped     (list_a_dropped),
    .list_b_dropped     (list_b_dropped),
    .discard            (stream_discard),
    .stream_enable      (stream_enable),
    .list_a_read_enable (list_a_read_enable),
    .list_b_read_enable (list_b_read_enable),
    .list_a_ren         (list_a_ren),
    .list_b_ren         (list_b_ren),
    .list_raddr         (list_raddr),
    .list_a_rdata       (list_a_rdata),
    .list_b_rdata       (list_b_rdata),
    .mark_tdata         (mark_tdata),
    .mark_tvalid        (mark_tvalid),
    .mark_tlast         (mark_tlast),
    .mark_tready        (mark_tready)
  );

  // no gate behind a closed branch may be enabled, or its edge is lost; in shift every
  // gate is transparent
  always @(posedge core_root) begin
    if ((branch_enable | scan_en) === 1'b0) begin
      table_clocks_closed: assert (pt_clk_en === 8'h00);
      ring_clocks_closed: assert (ring_clk_en === 8'h00);
      list_a_write_closed: assert (list_a_write_enable === 1'b0);
      list_b_write_closed: assert (list_b_write_enable === 1'b0);
      merger_clock_closed: assert (merger_enable === 1'b0);
    end
  end

endmodule
