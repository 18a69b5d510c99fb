generated from tests/faults/resync_tags_ignored.patch by eco/faults/retarget.py
deliberate test bug: the resync accepts the held markers without comparing
their row tags, so after a core reset with the feeds a row ahead of the
current input the inputs resume at different rows.

--- a/build/eco/src/rtl/row_resync.sv
+++ b/build/eco/src/rtl/row_resync.sv
@@ -30,7 +30,7 @@
     end
   end
 
-  assign accept  = all_holding & (tag[0] == tag[1]) & (tag[1] == tag[2]);
+  assign accept  = all_holding;
   assign discard = {3{all_holding}} & behind;
 
 endmodule
