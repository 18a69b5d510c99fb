generated from tests/faults/crossing_bus_held_in_stall.patch by eco/faults/retarget.py
deliberate test bug: the crossing-bus stages take the hold of the blend,
so an output stall freezes the bus and its writes leave late.

--- a/build/eco/src/rtl/tnr.sv
+++ b/build/eco/src/rtl/tnr.sv
@@ -200,6 +200,7 @@
 
   xbus_pipe u_xbus_pipe (
     .clk       (core_clk),
+    .hold      (hold_blend),
     .in_data   (xb_in_data),
     .in_be     (xb_in_be),
     .in_valid  (xb_in_valid),
--- a/build/eco/src/rtl/xbus_pipe.sv
+++ b/build/eco/src/rtl/xbus_pipe.sv
@@ -4,6 +4,7 @@
 
 module xbus_pipe (
   input  logic         clk,
+  input  logic         hold,
   input  logic [127:0] in_data,
   input  logic [15:0]  in_be,
   input  logic         in_valid,
@@ -18,12 +19,14 @@
 
   // No reset, so a core reset never drops a write already paid for by a credit
   always_ff @(posedge clk) begin
-    middle_data  <= in_data;
-    middle_be    <= in_be;
-    middle_valid <= in_valid;
-    out_data     <= middle_data;
-    out_be       <= middle_be;
-    out_valid    <= middle_valid;
+    if (!hold) begin
+      middle_data  <= in_data;
+      middle_be    <= in_be;
+      middle_valid <= in_valid;
+      out_data     <= middle_data;
+      out_be       <= middle_be;
+      out_valid    <= middle_valid;
+    end
   end
 
 endmodule
