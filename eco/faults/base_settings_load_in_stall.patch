generated from tests/faults/settings_load_in_stall.patch by eco/faults/retarget.py
deliberate test bug: a pending settings set is loaded as soon as the
output stall sets the hold, instead of when the frame's first pair
reaches the table lookup after the stall has ended.

--- a/build/eco/src/rtl/blend.sv
+++ b/build/eco/src/rtl/blend.sv
@@ -179,7 +179,7 @@
   // stage earlier, and the settings side prepares it from apply_due_next,
   // which is high when the frame's first pair will sit in B2 next cycle.
   assign apply_due_next = hold ? frame_first[2] : frame_first[1];
-  assign apply          = frame_first[2] & ~hold;
+  assign apply          = frame_first[2] | hold;
 
   // --------------------------------------------------------------------------
   // B1: samples
