diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
   "rtl/hma_scatter.sv",
   "rtl/hma_coverage.sv",
   "rtl/hma_readout.sv",
+  "rtl/hma_release.sv",
   "rtl/hma_lite_slave.sv",
   "rtl/hma_registers.sv",
   "rtl/hma_clock_control.sv",
diff -ruN a/rtl/hma_lite_slave.sv b/rtl/hma_lite_slave.sv
--- a/rtl/hma_lite_slave.sv
+++ b/rtl/hma_lite_slave.sv
@@ -40,6 +40,8 @@
 
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
+  localparam logic [5:0] WORD_ID = 6'h06;
+  localparam logic [15:0] BLOCK_CODE = 16'h484D;
 
   logic       accepting;
   logic       write_address_held;
@@ -58,6 +60,15 @@
   logic       write_waiting;
   logic       read_waiting;
   logic       idle;
+  logic [15:0] release_number;
+  logic [31:0] read_data;
+
+  hma_release u_release (
+    .number (release_number)
+  );
+
+  // The register file answers the ID word with 0, and the slave puts the identification in
+  assign read_data = acknowledge_data | (read_address == WORD_ID ? {BLOCK_CODE, release_number} : 32'd0);
 
   // Held items stay until their response has been taken
   assign write_address_next = (write_address_held & ~(s_axil_bvalid & s_axil_bready)) | (s_axil_awvalid & s_axil_awready);
@@ -136,7 +147,7 @@
         end else begin
           read_response_valid <= 1'b1;
           s_axil_rresp <= (acknowledge && !acknowledge_error) ? RESPONSE_OKAY : RESPONSE_SLVERR;
-          s_axil_rdata <= acknowledge ? acknowledge_data : 32'd0;
+          s_axil_rdata <= acknowledge ? read_data : 32'd0;
         end
       end else if (idle && write_waiting) begin
         if (core_in_reset) begin
diff -ruN a/rtl/hma_release.sv b/rtl/hma_release.sv
--- a/rtl/hma_release.sv
+++ b/rtl/hma_release.sv
@@ -0,0 +1,21 @@
+// Release number as tie cells, one a bit, so that a later release can change it in metal alone.
+// The layout places a tie of the other value beside each of them as a spare.
+module hma_release #(
+  parameter logic [15:0] NUMBER = 16'h0101
+) (
+  output logic [15:0] number
+);
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
+    if (NUMBER[bit_index]) begin : g_high
+      sg13g2_tiehi u_tie (
+        .L_HI (number[bit_index])
+      );
+    end else begin : g_low
+      sg13g2_tielo u_tie (
+        .L_LO (number[bit_index])
+      );
+    end
+  end
+
+endmodule
