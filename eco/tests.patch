--- a/tests/branch/tie_branch_tb.sv
+++ b/tests/branch/tie_branch_tb.sv
@@ -599,7 +599,7 @@
       closed_access(1'b0, 16'((n << 12) | (RING_BASE + 8 * slot)), 32'h0, offset, "ring low read", value);
       closed_read(16'((n << 12) | (RING_BASE + 8 * slot + 4)), model[n].ring[slot][63:32], offset, "ring high read",
                   32'hFFFF_FFFC);
-      closed_read(16'(GLOBAL | ID), 32'h0001_0000 | F, offset, "global read");
+      closed_read(16'(GLOBAL | ID), 32'h0002_0000 | F, offset, "global read");
       closed_write(16'((7 << 12) | TIE_LIMIT), 32'h0001_2340 + offset, offset, "register write");
       closed_read(16'((7 << 12) | TIE_LIMIT), 32'h0001_2340 + offset, offset, "register read");
     end
