--- a/tb/hma_tb_pkg.sv
+++ b/tb/hma_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;
 
   // ID: block code, major release, minor release
-  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd2, 8'd1};
+  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd2, 8'd2};
 
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_WAFER_OPEN = 1;
--- a/tb/hma_tb.sv
+++ b/tb/hma_tb.sv
@@ -894,6 +894,18 @@
           && !(s_axil_arvalid && s_axil_arready))
     else fail("AXI4-Lite transfer accepted from the third lite edge of a core reset");
 
+  // The slave's outputs change only just after a lite_clk rising edge, however the core reset
+  // falls between them. Half a core period leaves room for a netlist's delays and still
+  // catches a change on the core edge between two lite edges.
+  realtime lite_rise_time = 0;
+  always @(posedge lite_clk)
+    lite_rise_time = $realtime;
+  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_bresp
+           or s_axil_rvalid or s_axil_rresp or s_axil_rdata)
+    if (checks_on && $realtime - lite_rise_time > core_period_ns / 2.0)
+      fail($sformatf("AXI4-Lite output changed %0.3f ns after a lite_clk rising edge",
+                     $realtime - lite_rise_time));
+
   a_write_response_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
       s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
     else fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");
@@ -1986,7 +1998,7 @@
 
     id_refused_reads = 0;
     id_served_reads = 0;
-    for (int offset = 0; offset < 12; offset++)
+    for (int offset = 0; offset < 16; offset++)
       id_read_behind_write_core_reset(offset);
     if (id_refused_reads == 0 || id_served_reads == 0)
       fail($sformatf("core resets after an ID read behind a write: %0d refused and %0d served, expected some of each",
