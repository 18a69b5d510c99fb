generated from tests/faults/skid_hold_on_push.patch by eco/faults/retarget.py
deliberate test bug: the skid asks for the hold only in the cycle of a
push and not while a beat waits, so the pipeline runs on during a long
output stall and a third beat is pushed into the full skid.

--- a/build/eco/src/rtl/out_skid.sv
+++ b/build/eco/src/rtl/out_skid.sv
@@ -134,7 +134,7 @@
   assign out_tuser  = head_flags.user;
 
   // The hold must be set if a beat will wait in the skid after this cycle
-  assign will_hold = out_tvalid | push;
+  assign will_hold = push;
 
   // Overflow check
   always @(posedge clk) begin
