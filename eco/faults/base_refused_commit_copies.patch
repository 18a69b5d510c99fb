generated from tests/faults/refused_commit_copies.patch by eco/faults/retarget.py
deliberate test bug: a commit refused while BUSY is high still copies
the programmable registers into the shadow, so the pending request
delivers the registers of the refused commit.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -219,7 +219,7 @@
   // finds a whole committed set in it, also after an APB reset alone.
   clock_gate u_shadow_gate (
     .clk         (apb_clk),
-    .enable      (commit),
+    .enable      (access_commit),
     .test_enable (scan_en),
     .gated_clk   (shadow_clk)
   );
