generated from tests/faults/release_on_sequencer_count.patch by eco/faults/retarget.py
deliberate test bug: the ring column is released on the sequencer count,
as soon as the last fetch line's read is registered in R0, and not when
port B performs it, so a hold that starts there lets the writer overwrite
the words that the waiting read returns.

--- a/build/eco/src/rtl/win_reader.sv
+++ b/build/eco/src/rtl/win_reader.sv
@@ -249,7 +249,7 @@
 
   // A column is released by the read that the SRAM performs on its last
   // fetch line, never by the sequencer count, so a held read keeps it live.
-  assign release_column_next = (r0_release_valid & ~hold) ? r0_release_column : release_column;
+  assign release_column_next = r0_release_valid ? r0_release_column : release_column;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
