deliberate test bug: every completed transfer other than a refused commit
clears COMMIT_REFUSED, so the flag is not sticky.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -206,7 +206,7 @@
       commit_refused <= 1'b0;
     end else if (refused_commit) begin
       commit_refused <= 1'b1;
-    end else if (clear_refused) begin
+    end else if (access_valid) begin
       commit_refused <= 1'b0;
     end
   end
