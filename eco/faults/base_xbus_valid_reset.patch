generated from tests/faults/xbus_valid_reset.patch by eco/faults/retarget.py
deliberate test bug: the valid stages of the crossing bus are cleared by
the core reset, so writes that enter during a core reset are dropped.

--- a/build/eco/src/rtl/tnr.sv
+++ b/build/eco/src/rtl/tnr.sv
@@ -200,6 +200,7 @@
 
   xbus_pipe u_xbus_pipe (
     .clk       (core_clk),
+    .rst_n     (core_reset_n),
     .in_data   (xb_in_data),
     .in_be     (xb_in_be),
     .in_valid  (xb_in_valid),
--- a/build/eco/src/rtl/xbus_pipe.sv
+++ b/build/eco/src/rtl/xbus_pipe.sv
@@ -4,6 +4,7 @@
 
 module xbus_pipe (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic [127:0] in_data,
   input  logic [15:0]  in_be,
   input  logic         in_valid,
@@ -20,10 +21,18 @@
   always_ff @(posedge clk) begin
     middle_data  <= in_data;
     middle_be    <= in_be;
-    middle_valid <= in_valid;
     out_data     <= middle_data;
     out_be       <= middle_be;
-    out_valid    <= middle_valid;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      middle_valid <= 1'b0;
+      out_valid    <= 1'b0;
+    end else begin
+      middle_valid <= in_valid;
+      out_valid    <= middle_valid;
+    end
   end
 
 endmodule
