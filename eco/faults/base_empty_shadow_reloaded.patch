generated from tests/faults/empty_shadow_reloaded.patch by eco/faults/retarget.py
deliberate test bug: the reload ignores the empty mark of the shadow, so
after both resets together the core reloads the last committed set (or
the unknown power-up content) instead of the defaults.

--- a/build/eco/src/rtl/settings_sync.sv
+++ b/build/eco/src/rtl/settings_sync.sv
@@ -74,7 +74,7 @@
   // Active set
   // --------------------------------------------------------------------------
 
-  assign next = shadow_valid ? shadow : SETTINGS_DEFAULT;
+  assign next = shadow;
 
   clock_gate u_active_gate (
     .clk         (core_clk),
