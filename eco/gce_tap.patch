--- a/rtl/gce_tap.sv
+++ b/rtl/gce_tap.sv
@@ -14,7 +14,7 @@
   localparam logic [3:0]  OP_IDCODE = 4'h1;
   localparam logic [3:0]  OP_MBIST_START = 4'h8;
   localparam logic [3:0]  OP_MBIST_LOG = 4'h9;
-  localparam logic [31:0] IDCODE = 32'h11CE_F1E3;
+  localparam logic [31:0] IDCODE = 32'h21CE_F1E3;
   localparam logic [31:0] LOG_BUSY = 32'h0000_0004;
 
   typedef enum logic [3:0] {
