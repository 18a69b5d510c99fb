--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [3:0] LAST_INDEX       = 4'd11;
 
   localparam logic [23:0] ID_PRODUCT  = 24'h544E_52;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   // Revision byte from tie cells, so that metal alone can change it
   logic [7:0] revision;
@@ -188,6 +188,30 @@
   assign commit = access_commit & ~busy;
 
   // --------------------------------------------------------------------------
+  // Refused commit flag
+  // --------------------------------------------------------------------------
+
+  logic refused_commit;
+  logic clear_refused;
+  logic commit_refused;
+
+  // Set at the edge that completes a refused commit, and cleared at the edge
+  // that completes a CTRL write with bit 1 high. The write data is taken in
+  // the access phase, where APB holds it stable. Set wins over clear.
+  assign refused_commit = access_commit & busy;
+  assign clear_refused  = access_write & (access_index == CTRL_INDEX) & apb_pwdata[1];
+
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      commit_refused <= 1'b0;
+    end else if (refused_commit) begin
+      commit_refused <= 1'b1;
+    end else if (clear_refused) begin
+      commit_refused <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Shadow and request
   // --------------------------------------------------------------------------
 
@@ -247,7 +271,7 @@
     read_value = '0;
     case (access_index)
       ID_INDEX:      read_value = {ID_PRODUCT, revision};
-      STATUS_INDEX:  read_value = {28'd0, framing_synced, busy};
+      STATUS_INDEX:  read_value = {27'd0, commit_refused, framing_synced, busy};
       NOISE_K_INDEX: read_value = {24'd0, programmed.noise_k};
       default: begin
         for (int m = 0; m < 4; m++) begin
@@ -263,7 +287,7 @@
   end
 
   assign apb_prdata  = access_read ? read_value : '0;
-  assign apb_pslverr = access_error | (access_commit & busy);
+  assign apb_pslverr = access_error | refused_commit;
   assign apb_pready  = access_valid;
 
 endmodule
--- a/rtl/revision_cells.sv
+++ b/rtl/revision_cells.sv
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 
 module revision_cells #(
-  parameter logic [7:0] VALUE = 8'h01
+  parameter logic [7:0] VALUE = 8'h02
 ) (
   output logic [7:0] revision
 );
