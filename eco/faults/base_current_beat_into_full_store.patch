generated from tests/faults/current_beat_into_full_store.patch by eco/faults/retarget.py
deliberate test bug: the current store counts one block too many as room,
so a current beat is accepted with the store full and overwrites a block
that is still being scored or blended.

--- a/build/eco/src/rtl/cur_store.sv
+++ b/build/eco/src/rtl/cur_store.sv
@@ -140,9 +140,9 @@
       ready_q <= 1'b0;
     end else if (running | starting) begin
       if (beat) begin
-        ready_q <= (write_line_q != 3'd7) | (used_kept < COUNT_BITS'(CUR_SLOTS));
+        ready_q <= (write_line_q != 3'd7) | (used_kept <= COUNT_BITS'(CUR_SLOTS));
       end else begin
-        ready_q <= (write_line_q != 3'd0) | (used_kept < COUNT_BITS'(CUR_SLOTS));
+        ready_q <= (write_line_q != 3'd0) | (used_kept <= COUNT_BITS'(CUR_SLOTS));
       end
     end else begin
       ready_q <= search_ready;
