generated from tests/faults/ctrl_zero_commits.patch by eco/faults/retarget.py
deliberate test bug: any write to CTRL commits, so a write of 0 starts a
settings transfer.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -110,7 +110,7 @@
   assign read_only = (index == ID_INDEX) | (index == STATUS_INDEX);
   assign refused   = ~mapped | (apb_pwrite & read_only);
 
-  assign commit_write = apb_pwrite & ~refused & (index == CTRL_INDEX) & apb_pwdata[0];
+  assign commit_write = apb_pwrite & ~refused & (index == CTRL_INDEX);
 
   assign unused_address_bits = ^apb_paddr[1:0];
 
