generated from tests/faults/skid_valid_in_reset.patch by eco/faults/retarget.py
deliberate test bug: the skid count is cleared at the next core_clk edge
of the reset instead of when the reset is asserted, so a core reset while
out_tvalid is high leaves it high for up to half a cycle.

--- a/build/eco/src/rtl/out_skid.sv
+++ b/build/eco/src/rtl/out_skid.sv
@@ -84,7 +84,7 @@
   assign head_from_spare = (count_q == 2'd2);
   assign spare_load      = push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_q <= '0;
     end else begin
