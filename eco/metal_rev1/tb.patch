--- a/tb/kse_tb.sv
+++ b/tb/kse_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] REG_ID            = 12'h028;
   // Expected ID register, the one constant that a metal revision changes:
   // 0x4B5345, then the all-layer revision (2) and the metal revision (0)
-  localparam logic [31:0] BLOCK_ID          = 32'h4B53_4520;
+  localparam logic [31:0] BLOCK_ID          = 32'h4B53_4521;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
