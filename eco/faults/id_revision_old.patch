deliberate test bug: ID keeps the revision 0x01 of release 1.3.

--- a/build/eco/src/rtl/apb_regs.sv
+++ b/build/eco/src/rtl/apb_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [3:0] LAST_INDEX       = 4'd11;
 
   localparam logic [23:0] ID_PRODUCT  = 24'h544E_52;
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h01;
 
   // Revision byte from tie cells, so that metal alone can change it
   logic [7:0] revision;
