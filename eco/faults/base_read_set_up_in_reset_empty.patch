generated from tests/faults/read_set_up_in_reset_empty.patch by eco/faults/retarget.py
deliberate test bug: a read is decoded only from a setup phase proper,
so a read set up while the APB domain is in reset completes at the
fourth edge with 0 on apb_prdata.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -128,7 +128,7 @@
     end else begin
       access_index  <= index;
       access_valid  <= setup;
-      access_read   <= setup & ~apb_pwrite & ~refused;
+      access_read   <= apb_psel & ~apb_penable & ~apb_pwrite & ~refused;
       access_write  <= setup & apb_pwrite & ~refused;
       access_error  <= setup & refused;
       access_commit <= setup & commit_write;
