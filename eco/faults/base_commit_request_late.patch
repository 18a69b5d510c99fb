generated from tests/faults/commit_request_late.patch by eco/faults/retarget.py
deliberate test bug: the request to the core rises 96 apb_clk cycles
after the commit, so a commit done shortly before a frame's first input
beat takes effect one frame late.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -81,7 +81,9 @@
     .q     (framing_synced)
   );
 
-  assign busy = settings_req | ack_synced;
+  logic [6:0] commit_wait;
+
+  assign busy = settings_req | ack_synced | (commit_wait != '0);
 
   // --------------------------------------------------------------------------
   // Address decode
@@ -239,7 +241,7 @@
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       settings_req <= 1'b0;
-    end else if (commit) begin
+    end else if (commit_wait == 7'd1) begin
       settings_req <= 1'b1;
     end else if (ack_synced) begin
       settings_req <= 1'b0;
@@ -248,6 +250,16 @@
     end
   end
 
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      commit_wait <= '0;
+    end else if (commit) begin
+      commit_wait <= 7'd96;
+    end else if (commit_wait != '0) begin
+      commit_wait <= commit_wait - 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read data and response
   // --------------------------------------------------------------------------
