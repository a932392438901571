--- a/tb/hma_tb.sv
+++ b/tb/hma_tb.sv
@@ -1274,6 +1274,8 @@
                  "PSCALE write with a wafer open");
     expect_read(CHANNEL_BASE + CHANNEL_STRIDE + OFFSET_PSCALE, config_shadow[11], 32'hffff_ffff,
                 "PSCALE after a refused write");
+    expect_write(ADDR_ID, 32'd0, RESP_SLVERR, "ID write with a wafer open");
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID with a wafer open");
   endtask
 
   task automatic check_refused_during_readout();
@@ -1287,6 +1289,7 @@
     expect_read(ADDR_CTRL, config_shadow[0], 32'hffff_ffff, "CTRL after refused writes");
     expect_read(CHANNEL_BASE + 2 * CHANNEL_STRIDE, config_shadow[13], 32'hffff_ffff,
                 "COEF_INIT0 after refused writes");
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID during a readout");
   endtask
 
   // A write and a read offered together: the write is served first, so the read returns
@@ -1425,6 +1428,59 @@
       fail("readout ended before the lite reset test finished; the test did not run mid-traffic");
   endtask
 
+  // ID read with s_axil_arvalid raised as the reset pin rises, so that it is up at the first
+  // lite edge after the release. Gaillardia-HMA interface, section Resets at the ports, gives
+  // one answer after either reset, so only OKAY with the ID passes. After a lite reset, an
+  // access offered in the first cycle waits and is then served normally. After a core reset,
+  // it is accepted once the lite side sees the core out of reset and is served under the
+  // clear-sweep rules, which answer reads. SLVERR with data 0 is only for an access that the
+  // core had not acknowledged when its reset began, and this one is offered after the release.
+  task automatic read_id_after_release(input string context_text);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    bit offered;
+
+    lite_start_now = 1'b1;
+    fork
+      lite_read(ADDR_ID, data, response, completed);
+      begin
+        @(posedge lite_clk);
+        offered = s_axil_arvalid && s_axil_araddr == ADDR_ID;
+      end
+    join
+    if (!offered)
+      fail($sformatf("%s: s_axil_arvalid was not up at the first lite edge after the reset", context_text));
+    if (!completed)
+      fail($sformatf("%s: no response", context_text));
+    else if (response !== RESP_OKAY || data !== ID_VALUE)
+      fail($sformatf("%s: read 0x%08h answered %0d, expected 0x%08h answered OKAY", context_text, data,
+                     response, ID_VALUE));
+  endtask
+
+  // The reset ends a quarter core cycle after a lite edge, or after the core edge between
+  // two lite edges, so the read meets both phases of the lite side's synchronizer
+  task automatic id_after_resets();
+    for (int phase = 0; phase < 2; phase++) begin
+      @(posedge lite_clk);
+      repeat (phase)
+        @(posedge core_clk);
+      #(core_period_ns / 4.0);
+      pulse_lite_reset();
+      read_id_after_release($sformatf("ID read in the first lite cycle after a lite reset, phase %0d", phase));
+      check_configuration("after a lite reset and an ID read");
+
+      @(posedge lite_clk);
+      repeat (phase)
+        @(posedge core_clk);
+      #(core_period_ns / 4.0);
+      pulse_core_reset();
+      reset_shadow();
+      read_id_after_release($sformatf("ID read in the first lite cycle after a core reset, phase %0d", phase));
+      wait_sweep_end("after a core reset and an ID read");
+    end
+  endtask
+
   // Random traffic for a random start state
   logic [15:0] random_angle = '0;
 
@@ -1738,17 +1794,41 @@
   endtask
 
   // Unmapped words read 0 and refuse writes, also once the coefficients have moved
+  localparam logic [7:0] UNMAPPED_FIRST = ADDR_ID + 8'h04;
+
   task automatic check_unmapped();
-    for (logic [7:0] address = 8'h18; address < CHANNEL_BASE; address += 4)
+    for (logic [7:0] address = UNMAPPED_FIRST; address < CHANNEL_BASE; address += 4)
       expect_read(address, 32'd0, 32'hffff_ffff, "unmapped word");
     for (int channel = 0; channel < 4; channel++) begin
       expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h28, 32'd0, 32'hffff_ffff, "unmapped word");
       expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h2c, 32'd0, 32'hffff_ffff, "unmapped word");
     end
-    expect_write(8'h18, 32'hffff_ffff, RESP_SLVERR, "write to an unmapped word");
+    for (logic [7:0] address = UNMAPPED_FIRST; address < CHANNEL_BASE; address += 4)
+      expect_write(address, 32'hffff_ffff, RESP_SLVERR, "write to an unmapped word");
     expect_write(CHANNEL_BASE + 8'h28, 32'hffff_ffff, RESP_SLVERR, "write to an unmapped word");
-    expect_read(8'h18, 32'd0, 32'hffff_ffff, "unmapped word after a write");
+    for (logic [7:0] address = UNMAPPED_FIRST; address < CHANNEL_BASE; address += 4)
+      expect_read(address, 32'd0, 32'hffff_ffff, "unmapped word after a write");
     expect_read(CHANNEL_BASE + 8'h28, 32'd0, 32'hffff_ffff, "unmapped word after a write");
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after writes to the unmapped words");
+  endtask
+
+  // ID reads its constant and refuses every write, whatever the strobes and low address bits
+  task automatic check_release_id(input string context_text);
+    logic [1:0] response;
+    bit completed;
+
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, context_text);
+    expect_read(ADDR_ID | 8'h03, ID_VALUE, 32'hffff_ffff, context_text);
+    for (int strobes = 15; strobes >= 0; strobes--) begin
+      lite_write(ADDR_ID | 8'(strobes % 4), ~ID_VALUE, 4'(strobes), response, completed);
+      if (!completed)
+        fail($sformatf("%s: write to ID with strobes %4b did not complete", context_text, 4'(strobes)));
+      else if (response !== RESP_SLVERR)
+        fail($sformatf("%s: write to ID with strobes %4b answered %0d, expected SLVERR",
+                       context_text, 4'(strobes), response));
+    end
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, {context_text, ", after refused writes"});
+    check_configuration({context_text, ", configuration after writes to ID"});
   endtask
 
   // Four partitions with one configuration and one haze must give four equal maps and
@@ -1873,11 +1953,14 @@
     expect_write(ADDR_CMD, 32'h1, RESP_SLVERR, "readout command during the sweep");
     expect_write(CHANNEL_BASE + OFFSET_LAMBDA, 32'h3f00_0000, RESP_SLVERR, "LAMBDA write during the sweep");
     expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL read during the sweep");
+    expect_write(ADDR_ID, ~ID_VALUE, RESP_SLVERR, "ID write during the sweep");
+    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID read during the sweep");
     if (smp_ready)
       fail("the sweep checks ran after smp_ready rose, so not during the sweep");
     wait_sweep_end("power-up");
     expect_read(ADDR_STATUS, 32'h0, 32'h1, "after the sweep");
     check_configuration("after refused writes in the sweep");
+    check_release_id("ID");
 
     wafer_hook_registers = 1'b1;
     readout_hook_registers = 1'b1;
@@ -1989,6 +2072,9 @@
     centre_sample_after_reset("first sample after a core reset mid-readout");
     check_configuration("after a core reset mid-readout");
 
+    // ID in the first lite cycle after a lite reset and after a core reset
+    id_after_resets();
+
     // Each reset in each cycle of a register write and read
     sweep_transfer_resets();
     for (int offset = 0; offset < 4; offset++)
--- a/tb/hma_tb_pkg.sv
+++ b/tb/hma_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam logic [7:0] ADDR_OVERFLOW = 8'h0C;
   localparam logic [7:0] ADDR_RING_COUNT = 8'h10;
   localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h14;
+  localparam logic [7:0] ADDR_ID = 8'h18;
   localparam logic [7:0] CHANNEL_BASE = 8'h40;
   localparam logic [7:0] CHANNEL_STRIDE = 8'h30;
   localparam logic [7:0] OFFSET_PSCALE = 8'h10;
@@ -16,6 +17,9 @@
   localparam logic [31:0] PSCALE_DEFAULT = 32'h447A_0000;
   localparam logic [31:0] LAMBDA_DEFAULT = 32'h3F80_0000;
 
+  // ID: block code, major release, minor release
+  localparam logic [31:0] ID_VALUE = {16'h484D, 8'd1, 8'd1};
+
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_WAFER_OPEN = 1;
   localparam int STATUS_READOUT = 2;
