--- a/tb/tie_reset_x_tb.sv
+++ b/tb/tie_reset_x_tb.sv
@@ -354,7 +354,7 @@
   initial begin
     logic [31:0] data;
     logic [31:0] expected_id;
-    expected_id = {16'h0001, 8'h00, 8'(tie_pkg::FRAC_BITS)};
+    expected_id = {16'h0002, 8'h00, 8'(tie_pkg::FRAC_BITS)};
     #0;
     #(last_hold_end + 20.0);
 
--- a/tb/tie_tb.sv
+++ b/tb/tie_tb.sv
@@ -34,6 +34,8 @@
   localparam int LISTS_SENT = 'h00C;
   localparam int LISTS_DROPPED = 'h010;
   localparam int GLOBAL_MARKS_DROPPED = 'h014;
+  localparam logic [31:0] ID_VALUE = 32'h0002_0000 | F;
+  localparam logic [31:0] STANDBY = 32'h0000_0008;
 
   // clocks, resets and ports
   real core_period = 1.111;
@@ -223,6 +225,35 @@
     lane_read(n, STATUS, status);
   endtask
 
+  // MARK_STATUS against a value, standby bit included
+  task automatic expect_mark_status(logic [31:0] expected, string where);
+    logic [31:0] value;
+    global_read(MARK_STATUS, value);
+    if (value !== expected) fail($sformatf("%s: MARK_STATUS 0x%08h, expected 0x%08h", where, value, expected));
+  endtask
+
+  task automatic expect_not_standby(string where);
+    logic [31:0] value;
+    global_read(MARK_STATUS, value);
+    if (value[3] !== 1'b0) fail($sformatf("%s: MARK_STATUS 0x%08h shows standby", where, value));
+  endtask
+
+  // poll until standby reads 1, then expect an idle block
+  task automatic wait_standby(int limit_ns, string where);
+    logic [31:0] value;
+    realtime start;
+    start = $realtime;
+    forever begin
+      global_read(MARK_STATUS, value);
+      if (value[3] === 1'b1) break;
+      if ($realtime - start > limit_ns) begin
+        fail($sformatf("%s: no standby after %0d ns (MARK_STATUS 0x%08h)", where, limit_ns, value));
+        return;
+      end
+    end
+    if (value !== STANDBY) fail($sformatf("%s: MARK_STATUS 0x%08h at standby", where, value));
+  endtask
+
   // resets, strobes, arming
 
   task automatic all_resets(real length_ns);
--- a/tb/tie_tb_cases.svh
+++ b/tb/tie_tb_cases.svh
@@ -250,6 +250,7 @@
         while (u_adc.index[n] < u_adc.file_start[n] + case_words + 32) begin
           global_read(MARK_STATUS, value);
           if (value[0] && value[1] && value[2]) stalled_seen = 1;
+          if (value[3]) fail($sformatf("MARK_STATUS 0x%08h shows standby with lanes armed", value));
           wait_words(n, 20);
         end
       end
--- a/tb/tie_tb_resets.svh
+++ b/tb/tie_tb_resets.svh
@@ -71,7 +71,7 @@
 
   task automatic expect_global_reset_state(string where);
     int offsets [6] = '{ID, MARK_CTRL, MARK_STATUS, LISTS_SENT, LISTS_DROPPED, GLOBAL_MARKS_DROPPED};
-    logic [31:0] values [6] = '{32'h0001_0000 | F, 32'd1024, 32'h0, 32'h0, 32'h0, 32'h0};
+    logic [31:0] values [6] = '{ID_VALUE, 32'd1024, STANDBY, 32'h0, 32'h0, 32'h0};
     logic [31:0] value;
     for (int k = 0; k < 6; k++) begin
       global_read(offsets[k], value);
@@ -122,7 +122,7 @@
     if (value !== (timeout & 32'h000F_FFFF)) fail($sformatf("MARK_CTRL reads 0x%08h after writing 0x%08h", value,
                                                             timeout));
     global_read(ID, value);
-    if (value !== (32'h0001_0000 | F)) fail($sformatf("ID reads 0x%08h after a write", value));
+    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a write", value));
     global_read(LISTS_SENT, value);
     if (value !== 32'h0) fail($sformatf("LISTS_SENT reads 0x%08h after a write", value));
     global_read('h018, value);
@@ -139,6 +139,10 @@
     for (int round = 0; round < 2; round++) begin
       @(posedge adc_clk[0]);
       fork
+        begin
+          #(RESET_NS / 2.0);
+          expect_not_standby($sformatf("ADC resets of armed lanes, round %0d", round));
+        end
         adc_reset_pulse(0, (round * 8 + 0) * 0.37);
         adc_reset_pulse(1, (round * 8 + 1) * 0.37);
         adc_reset_pulse(2, (round * 8 + 2) * 0.37);
@@ -227,7 +231,12 @@
         lane_read(n, EDGE_COUNT, edges_before[n]);
         read_ring(n, 0, slot_before[n]);
       end
+      wait_standby(2000, $sformatf("idle lanes before ADC resets, round %0d", round));
       fork
+        begin
+          #(RESET_NS / 2.0);
+          expect_mark_status(STANDBY, $sformatf("ADC resets of idle lanes, round %0d", round));
+        end
         adc_reset_in_phase(0, round);
         adc_reset_in_phase(1, round);
         adc_reset_in_phase(2, round);
@@ -238,6 +247,7 @@
         adc_reset_in_phase(7, round);
       join
       wait_core(40);
+      expect_mark_status(STANDBY, $sformatf("after ADC resets of idle lanes, round %0d", round));
 
       // idle: nothing seen
       failed = 0;
@@ -323,9 +333,18 @@
       core_reset_pulse();
       first_access_after_release(STATUS | ((round % 4) << 12), 32'h4, $sformatf("core reset round %0d", round));
       for (int n = 0; n < 4; n++) u_adc.set_mid(n);
+      wait_standby(3000, $sformatf("core reset round %0d", round));
       #300;
       check_all_marks();
     end
+
+    // a core reset alone on an idle block: no standby while the merger waits for the stream side
+    for (int round = 0; round < 2; round++) begin
+      wait_standby(2000, $sformatf("idle block before core reset %0d", round));
+      core_reset_pulse();
+      first_access_after_release(GLOBAL | MARK_STATUS, 32'h0000_0004, $sformatf("idle core reset %0d", round));
+      wait_standby(2000, $sformatf("after idle core reset %0d", round));
+    end
     expect_lane_reset_state(0, "after core resets");
 
     // the assertion swept over a register-port handshake
@@ -339,12 +358,12 @@
       core_reset_pulse();
       if (u_reg.ack_rises == acks) begin
         u_reg.finish_raised(value, acknowledged);
-        if (value !== (32'h0001_0000 | F)) fail($sformatf("read across a core reset (step %0d) gave 0x%08h", step, value));
+        if (value !== ID_VALUE) fail($sformatf("read across a core reset (step %0d) gave 0x%08h", step, value));
       end else begin
         u_reg.drop_raised();
       end
       global_read(ID, value);
-      if (value !== (32'h0001_0000 | F)) fail($sformatf("ID reads 0x%08h after a core reset (step %0d)", value, step));
+      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a core reset (step %0d)", value, step));
     end
 
     // mark-list hand-overs and stream packets in flight, the assertion swept after a list's last beat
@@ -409,7 +428,7 @@
       wait_lists_with_stream(2, $sformatf("stop and go round %0d", round));
       repeat (3) begin
         global_read(MARK_STATUS, value);
-        if (value[15:8] != 8'd0 || !value[2]) begin
+        if (value[15:8] != 8'd0 || !value[2] || value[3]) begin
           fail($sformatf("stop and go round %0d: MARK_STATUS 0x%08h with both lists at the stream", round, value));
         end
       end
@@ -457,7 +476,7 @@
     u_adc.set_mid(0);
     #200;
     global_read(MARK_STATUS, value);
-    if (!value[2] || value[1:0] == 2'b00) begin
+    if (!value[2] || value[1:0] == 2'b00 || value[3]) begin
       fail($sformatf("MARK_STATUS 0x%08h after a core reset with a list held by the stopped stream", value));
     end
     packets = u_stream.packet_count;
@@ -468,7 +487,7 @@
                      u_stream.packet_count - packets));
     end
     global_read(MARK_STATUS, value);
-    if (value !== 32'h0) fail($sformatf("MARK_STATUS 0x%08h once the stream has returned its list", value));
+    if (value !== STANDBY) fail($sformatf("MARK_STATUS 0x%08h once the stream has returned its list", value));
     check_all_marks();
   endtask
 
@@ -482,8 +501,17 @@
     int resets_in_packet;
     watchdog_ns = 60000.0;
 
-    mem_reset_pulse();
+    wait_standby(2000, "idle block before a mem reset");
+    fork
+      mem_reset_pulse();
+      begin
+        #(RESET_NS / 2.0);
+        expect_mark_status(STANDBY, "idle block in a mem reset");
+      end
+    join
     first_access_after_release(GLOBAL | LISTS_DROPPED, 32'h0, "mem reset while idle");
+    mem_reset_pulse();
+    first_access_after_release(GLOBAL | MARK_STATUS, STANDBY, "second mem reset while idle");
 
     u_stream.ready_mode = u_stream.READY_RANDOM;
     start_marked_traffic(8'h03, 16.0, 0, 48'hA_0000);
@@ -538,6 +566,7 @@
       start_marked_traffic(8'h03, 16.0, 0, 48'hB_0000 + 48'h1_0000 * round);
       global_write(MARK_CTRL, 8 + 40 * round);
       wait_lists_with_stream(2, $sformatf("before mem reset %0d with two lists", round));
+      expect_not_standby($sformatf("two lists at the stream before mem reset %0d", round));
       global_read(LISTS_DROPPED, lists_dropped);
       mem_reset_pulse();
       #100;
@@ -563,6 +592,7 @@
         #800;
       end
     end
+    wait_standby(3000, "after the mem resets");
     check_all_marks();
   endtask
 
@@ -593,7 +623,7 @@
 
     // every lane disarmed
     all_resets(RESET_NS);
-    first_access_after_release(GLOBAL | ID, 32'h0001_0000 | F, "all resets while disarmed");
+    first_access_after_release(GLOBAL | ID, ID_VALUE, "all resets while disarmed");
     for (int n = 0; n < 8; n++) expect_lane_reset_state(n, "after all resets while disarmed");
     expect_global_reset_state("after all resets while disarmed");
 
--- a/tb/tie_tb_scenarios.svh
+++ b/tb/tie_tb_scenarios.svh
@@ -65,12 +65,15 @@
     global_write(MARK_CTRL, 64);
 
     // a disarm during CLEAR lets the clear finish, then the lane drains and is idle
+    expect_mark_status(STANDBY, "idle before arming");
     arm(3);
+    expect_not_standby("first read after arming");
     wait_core(20);
     disarm(3);
     wait_idle(3);
     read_status(3, status);
     if (status !== 32'h4) fail($sformatf("lane 3: STATUS 0x%08h after a disarm during CLEAR", status));
+    wait_standby(1000, "lane 3 idle after a disarm during CLEAR");
 
     strobe(48'h1000);
     for (int n = 0; n < 8; n++) arm_and_start(n, 1'b1);
@@ -78,6 +81,7 @@
 
     // strobe with every loop tracking
     strobe(48'h20000);
+    expect_not_standby("every lane armed");
     wait_words(0, 300);
 
     // odd lanes quiet, then disarm and arm again while they drain
@@ -87,6 +91,7 @@
       disarm(n);
       arm(n);
     end
+    expect_not_standby("odd lanes armed while draining");
 
     // even lanes disarmed mid-traffic, each read in the first cycles after its disarm
     p = 'h55;
@@ -140,7 +145,9 @@
     for (int n = 0; n < 8; n++) u_adc.set_mid(n);
     wait_words(0, 40);
     for (int n = 0; n < 8; n++) disarm(n);
+    expect_not_standby("every lane draining");
     for (int n = 0; n < 8; n++) wait_idle(n);
+    wait_standby(3000, "every lane drained");
     #2000;
     for (int n = 0; n < 8; n++) begin
       sync_model(n, "at the end");
