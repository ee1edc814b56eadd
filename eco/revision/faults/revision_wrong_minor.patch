deliberate test bug: REVISION reads 0x0105, so release 1.6 reports itself as release 1.5. Every run that
reads 0x024 must refuse the value
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -43,7 +43,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4145_4431;
-  localparam logic [15:0] REVISION = 16'h0106;
+  localparam logic [15:0] REVISION = 16'h0105;
 
   typedef enum logic [2:0] {
     IDLE,
