generated from tests/faults/shadow_reset_by_apb.patch by eco/faults/retarget.py
deliberate test bug: an APB reset alone returns the shadow to the
defaults, so an APB reset during a settings transfer can leave the core
with a set that was never committed.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -224,8 +224,12 @@
     .gated_clk   (shadow_clk)
   );
 
-  always_ff @(posedge shadow_clk) begin
-    shadow <= programmed;
+  always_ff @(posedge shadow_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      shadow <= SETTINGS_DEFAULT;
+    end else begin
+      shadow <= programmed;
+    end
   end
 
   always_ff @(posedge apb_clk or negedge shadow_rst_n) begin
