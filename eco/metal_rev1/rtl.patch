--- a/rtl/kse_pkg.sv
+++ b/rtl/kse_pkg.sv
@@ -14,7 +14,7 @@
   // the tie pairs their values. Release 2.0 reads 0x4B53_4520. Releases 1.0
   // and 1.1 read 0x4B53_4501, before the fields were defined.
   localparam logic [3:0] ALL_LAYER_REVISION = 4'd2;
-  localparam logic [3:0] METAL_REVISION     = 4'd0;
+  localparam logic [3:0] METAL_REVISION     = 4'd1;
 
   // Response status codes
   localparam logic [2:0] STATUS_OK          = 3'd0;
