generated from tests/faults/feed_beat_into_full_ring.patch by eco/faults/retarget.py
deliberate test bug: the ring counts the last 32 lines of a column five
places on as free, so a feed beat is accepted while the ring is full and
overwrites a column that the readers still need.

--- a/build/eco/src/rtl/win_writer.sv
+++ b/build/eco/src/rtl/win_writer.sv
@@ -113,7 +113,7 @@
   );
     logic [COLUMN_BITS-1:0] distance;
     distance = column - released;
-    return (distance < COLUMN_BITS'(5)) | ((distance == COLUMN_BITS'(5)) & (line < LINE_BITS'(16)));
+    return (distance <= COLUMN_BITS'(5));
   endfunction
 
   // Lines 16 to 47 of column c overwrite column c-5 and lines 0 to 15
