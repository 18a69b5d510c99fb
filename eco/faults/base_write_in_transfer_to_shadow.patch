generated from tests/faults/write_in_transfer_to_shadow.patch by eco/faults/retarget.py
deliberate test bug: the shadow follows the programmable registers for
as long as the request is high, so a register write during a settings
transfer reaches the core.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -219,7 +219,7 @@
   // finds a whole committed set in it, also after an APB reset alone.
   clock_gate u_shadow_gate (
     .clk         (apb_clk),
-    .enable      (commit),
+    .enable      (commit | settings_req),
     .test_enable (scan_en),
     .gated_clk   (shadow_clk)
   );
