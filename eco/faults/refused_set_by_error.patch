deliberate test bug: COMMIT_REFUSED is set by an access to an unmapped or
read-only address instead of by a refused commit.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -204,7 +204,7 @@
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       commit_refused <= 1'b0;
-    end else if (refused_commit) begin
+    end else if (access_error) begin
       commit_refused <= 1'b1;
     end else if (clear_refused) begin
       commit_refused <= 1'b0;
