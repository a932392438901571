--- a/tb/hma_tb_pkg.sv
+++ b/tb/hma_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;
 
   // ID: block code, major release, minor release
-  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd2, 8'd1};
+  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd2, 8'd2};
 
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_WAFER_OPEN = 1;
