--- a/rtl/top/tie_top.sv
+++ b/rtl/top/tie_top.sv
@@ -57,6 +57,7 @@
   logic             mem_reset_flag;
   logic             merger_gclk;
   logic             branch_wake;
+  logic             branch_standby;
   logic             branch_awake;
   logic             branch_enable;
   logic             branch_centre_gclk;
@@ -236,6 +237,9 @@
   assign branch_wake = core_reset | port_active | timebase_active | merger_wake
                      | (|pt_clk_en) | (|ring_clk_en);
 
+  // every wake term but the register port's own, for MARK_STATUS
+  assign branch_standby = !(core_reset | timebase_active | merger_wake | (|pt_clk_en) | (|ring_clk_en));
+
   tie_top_branch_enable u_branch_enable (
     .clk    (core_root),
     .reset  (core_reset),
@@ -359,6 +363,7 @@
     .lists_sent        (lists_sent),
     .lists_dropped     (lists_dropped),
     .marks_dropped     (marks_dropped),
+    .standby           (branch_standby),
     .awake             (branch_awake),
     .branch_enable     (branch_enable | scan_en),
     .active            (port_active)
--- a/rtl/top/tie_top_register_port.sv
+++ b/rtl/top/tie_top_register_port.sv
@@ -21,6 +21,7 @@
   input  logic [31:0]      lists_sent,
   input  logic [31:0]      lists_dropped,
   input  logic [31:0]      marks_dropped,
+  input  logic             standby,
   input  logic             awake,
   input  logic             branch_enable,
   output logic             active
@@ -58,9 +59,9 @@
   // global registers
   always_comb begin
     case ({cfg_addr[11:2], 2'b00})
-      12'h000: global_rdata = {16'h0001, 8'h00, 8'(tie_pkg::FRAC_BITS)};
+      12'h000: global_rdata = {16'h0002, 8'h00, 8'(tie_pkg::FRAC_BITS)};
       12'h004: global_rdata = {12'h000, flush_timeout};
-      12'h008: global_rdata = {16'h0000, active_fill, 5'b00000, merger_stalled, lists_with_stream};
+      12'h008: global_rdata = {16'h0000, active_fill, 4'b0000, standby, merger_stalled, lists_with_stream};
       12'h00C: global_rdata = lists_sent;
       12'h010: global_rdata = lists_dropped;
       12'h014: global_rdata = marks_dropped;
