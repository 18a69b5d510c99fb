generated from tests/faults/load_at_any_pair.patch by eco/faults/retarget.py
deliberate test bug: the settings may load at any pair of a frame's
first block, not only at its first pair, so a request that arrives
after the frame's first output beat changes that block.

--- a/build/eco/src/rtl/blend.sv
+++ b/build/eco/src/rtl/blend.sv
@@ -170,7 +170,7 @@
 
   always_comb begin
     for (int i = 1; i <= 2; i++) begin
-      frame_first[i] = tag[i].valid & (tag[i].pair == 5'd0) & tag[i].frame_start;
+      frame_first[i] = tag[i].valid & tag[i].frame_start;
     end
   end
 
