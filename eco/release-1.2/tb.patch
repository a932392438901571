--- a/tb/hma_tb_pkg.sv
+++ b/tb/hma_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;
 
   // ID: block code, major release, minor release
-  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd1, 8'd1};
+  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd1, 8'd2};
 
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_WAFER_OPEN = 1;
--- a/tb/hma_tb.sv
+++ b/tb/hma_tb.sv
@@ -2198,6 +2198,8 @@
     logic [1:0] response;
     bit completed;
 
+    // ID in the first lite cycle after power-up, while the clear sweep runs
+    read_id_after_release("ID read in the first lite cycle after power-up");
     wait_sweep_end("power-up");
 
     // All three resets together from a random state, mid-readout
@@ -2224,6 +2226,15 @@
     join
     check_configuration("after all resets");
 
+    // ID in the first lite cycle after all three resets together
+    @(posedge lite_clk);
+    #(core_period_ns / 4.0);
+    pulse_all_resets();
+    reset_shadow();
+    read_id_after_release("ID read in the first lite cycle after all three resets");
+    wait_sweep_end("after all resets and an ID read");
+    check_configuration("after all resets and an ID read");
+
     // Core reset alone while samples flow and a register read waits
     random_configuration();
     fork
