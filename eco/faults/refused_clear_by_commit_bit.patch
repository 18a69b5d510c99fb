deliberate test bug: COMMIT_REFUSED is cleared by CTRL bit 0 instead of bit 1.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -199,7 +199,7 @@
   // that completes a CTRL write with bit 1 high. The write data is taken in
   // the access phase, where APB holds it stable. Set wins over clear.
   assign refused_commit = access_commit & busy;
-  assign clear_refused  = access_write & (access_index == CTRL_INDEX) & apb_pwdata[1];
+  assign clear_refused  = access_write & (access_index == CTRL_INDEX) & apb_pwdata[0];
 
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
