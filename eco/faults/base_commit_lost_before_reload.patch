generated from tests/faults/commit_lost_before_reload.patch by eco/faults/retarget.py
deliberate test bug: a commit accepted while the reload request of a
core reset is already synchronized, but before BUSY rises, leaves the
shadow unchanged, so the reload delivers the set committed before it.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -219,7 +219,7 @@
   // finds a whole committed set in it, also after an APB reset alone.
   clock_gate u_shadow_gate (
     .clk         (apb_clk),
-    .enable      (commit),
+    .enable      (commit & ~reload_synced),
     .test_enable (scan_en),
     .gated_clk   (shadow_clk)
   );
