--- a/tb/gce_tb_pkg.sv
+++ b/tb/gce_tb_pkg.sv
@@ -44,7 +44,7 @@
   localparam logic [3:0] IR_MBIST_LOG = 4'h9;
   localparam logic [3:0] IR_BYPASS = 4'hF;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h11CEF1E3;
+  localparam logic [31:0] IDCODE_VALUE = 32'h21CEF1E3;
   localparam logic [31:0] ID_VALUE = 32'h47434531;
 
   // MACRO FAULTS
