generated from tests/faults/read_outside_window.patch by eco/faults/retarget.py
deliberate test bug: every window read enables all four SRAMs, also
those whose groups the read does not need, so reads leave the clamped
window and can meet the writer on one word.

--- a/build/eco/src/rtl/win_reader.sv
+++ b/build/eco/src/rtl/win_reader.sv
@@ -195,7 +195,7 @@
     for (int s = 0; s < SRAMS; s++) begin
       position           = 2'(s) - first_group;
       result.use_high[s] = (2'(s) < first_group);
-      result.enable[s]   = (4'(position) <= last_position);
+      result.enable[s]   = 1'b1;
     end
     return result;
   endfunction
