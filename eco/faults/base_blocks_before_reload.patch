generated from tests/faults/blocks_before_reload.patch by eco/faults/retarget.py
deliberate test bug: the sequencer starts blocks without waiting for the
settings reload after a core reset, so blocks that start while an APB
reset holds the reload back use the defaults.

--- a/build/eco/src/rtl/settings_sync.sv
+++ b/build/eco/src/rtl/settings_sync.sv
@@ -68,7 +68,7 @@
     end
   end
 
-  assign settings_ready = ~reload_req;
+  assign settings_ready = 1'b1;
 
   // --------------------------------------------------------------------------
   // Active set
