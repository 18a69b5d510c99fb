generated from tests/faults/cut_transfer_performed.patch by eco/faults/retarget.py
deliberate test bug: the decoded write of a transfer is not reset, so a
write that an APB reset cuts off in its access phase is performed after
the release.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -119,18 +119,20 @@
   // data, which APB holds stable through the access phase.
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      access_index  <= '0;
       access_valid  <= 1'b0;
       access_read   <= 1'b0;
-      access_write  <= 1'b0;
       access_error  <= 1'b0;
-      access_commit <= 1'b0;
     end else begin
-      access_index  <= index;
       access_valid  <= setup;
       access_read   <= setup & ~apb_pwrite & ~refused;
-      access_write  <= setup & apb_pwrite & ~refused;
       access_error  <= setup & refused;
+    end
+  end
+
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst_n) begin
+      access_index  <= index;
+      access_write  <= setup & apb_pwrite & ~refused;
       access_commit <= setup & commit_write;
     end
   end
