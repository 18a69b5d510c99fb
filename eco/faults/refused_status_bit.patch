deliberate test bug: STATUS returns COMMIT_REFUSED in bit 5 instead of bit 4.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -271,7 +271,7 @@
     read_value = '0;
     case (access_index)
       ID_INDEX:      read_value = {ID_PRODUCT, revision};
-      STATUS_INDEX:  read_value = {27'd0, commit_refused, framing_synced, busy};
+      STATUS_INDEX:  read_value = {26'd0, commit_refused, 1'b0, framing_synced, busy};
       NOISE_K_INDEX: read_value = {24'd0, programmed.noise_k};
       default: begin
         for (int m = 0; m < 4; m++) begin
