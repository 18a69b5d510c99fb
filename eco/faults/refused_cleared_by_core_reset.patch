deliberate test bug: the reload request after a core reset clears
COMMIT_REFUSED.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -206,7 +206,7 @@
       commit_refused <= 1'b0;
     end else if (refused_commit) begin
       commit_refused <= 1'b1;
-    end else if (clear_refused) begin
+    end else if (clear_refused | reload_synced) begin
       commit_refused <= 1'b0;
     end
   end
