deliberate test bug: COMMIT_REFUSED is reset with the shadow, only when both
reset pins are low, so an APB reset alone leaves it set.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -201,8 +201,8 @@
   assign refused_commit = access_commit & busy;
   assign clear_refused  = access_write & (access_index == CTRL_INDEX) & apb_pwdata[1];
 
-  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
-    if (!apb_rst_n) begin
+  always_ff @(posedge apb_clk or negedge shadow_rst_n) begin
+    if (!shadow_rst_n) begin
       commit_refused <= 1'b0;
     end else if (refused_commit) begin
       commit_refused <= 1'b1;
