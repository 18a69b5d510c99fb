deliberate test bug: a clear takes priority over the set, so a refused commit
with CTRL bit 1 high leaves COMMIT_REFUSED clear.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -204,10 +204,10 @@
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       commit_refused <= 1'b0;
-    end else if (refused_commit) begin
-      commit_refused <= 1'b1;
     end else if (clear_refused) begin
       commit_refused <= 1'b0;
+    end else if (refused_commit) begin
+      commit_refused <= 1'b1;
     end
   end
 
