generated from tests/faults/k_from_late_request.patch by eco/faults/retarget.py
deliberate test bug: k is prepared from the request one flop later than
the tables load, so a request that arrives in the last cycle before the
load gives the frame's first pair the old k with the new tables.

--- a/build/eco/src/rtl/settings_sync.sv
+++ b/build/eco/src/rtl/settings_sync.sv
@@ -100,7 +100,7 @@
   // the old tables. That k is prepared a cycle early in a register of its
   // own to keep the handshake off the multiplier path. It does not wait for
   // the hold to clear, because the blend loads nothing while it is set.
-  assign bypass_next = request & ~ack_next & apply_due_next;
+  assign bypass_next = request_q & ~ack_next & apply_due_next;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
