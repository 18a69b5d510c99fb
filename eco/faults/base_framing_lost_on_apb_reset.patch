generated from tests/faults/framing_lost_on_apb_reset.patch by eco/faults/retarget.py
deliberate test bug: STATUS shows the framing bits from flags of the APB
domain that set on a rising synchronized bit, and the synchronizer has
no reset, so a framing bit set before an APB reset never shows again.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -56,6 +56,8 @@
   logic       ack_synced;
   logic       reload_synced;
   logic [2:0] framing_synced;
+  logic [2:0] framing_level;
+  logic [2:0] framing_before;
   logic       busy;
 
   sync_2ff u_ack_sync (
@@ -76,11 +78,23 @@
     .WIDTH (3)
   ) u_framing_sync (
     .clk   (apb_clk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (framing_error),
-    .q     (framing_synced)
+    .q     (framing_level)
   );
 
+  always_ff @(posedge apb_clk) begin
+    framing_before <= framing_level;
+  end
+
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      framing_synced <= '0;
+    end else begin
+      framing_synced <= (framing_synced | (framing_level & ~framing_before)) & framing_level;
+    end
+  end
+
   assign busy = settings_req | ack_synced;
 
   // --------------------------------------------------------------------------
