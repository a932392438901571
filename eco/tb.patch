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
@@ -1362,6 +1365,85 @@
       shadow_write(address, data, 4'hf);
   endtask
 
+  // A write and a read of another word (or of ID) both offered, the read lag lite cycles after
+  // the write, or before it when lag is negative. The written word is read back afterwards.
+  task automatic write_beside_read(input logic [7:0] write_address, input logic [31:0] data,
+                                   input logic [7:0] read_address, input logic [31:0] read_expected,
+                                   input int lag);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] read_data;
+    logic [1:0] write_expected;
+    bit write_done;
+    bit read_done;
+    int cycles;
+    string where;
+
+    where = $sformatf("write to 0x%02h with a read of 0x%02h %0d lite cycles behind it", write_address,
+                      read_address, lag);
+    write_expected = config_index(write_address) < 0 ? RESP_SLVERR : RESP_OKAY;
+    lite_acquire();
+    @(posedge lite_clk);
+    s_axil_awaddr_drive = write_address;
+    s_axil_wdata_drive = data;
+    s_axil_wstrb_drive = 4'hf;
+    s_axil_araddr_drive = read_address;
+    s_axil_awvalid_drive = lag >= 0;
+    s_axil_wvalid_drive = lag >= 0;
+    s_axil_arvalid_drive = lag <= 0;
+    s_axil_bready_drive = 1'b1;
+    s_axil_rready_drive = 1'b1;
+    write_done = 1'b0;
+    read_done = 1'b0;
+    cycles = 0;
+    while (!(write_done && read_done) && cycles < LITE_TIMEOUT) begin
+      @(posedge lite_clk);
+      cycles++;
+      if (s_axil_awvalid && s_axil_awready)
+        s_axil_awvalid_drive = 1'b0;
+      if (s_axil_wvalid && s_axil_wready)
+        s_axil_wvalid_drive = 1'b0;
+      if (s_axil_arvalid && s_axil_arready)
+        s_axil_arvalid_drive = 1'b0;
+      if (s_axil_bvalid && s_axil_bready) begin
+        write_done = 1'b1;
+        write_response = s_axil_bresp;
+        s_axil_bready_drive = 1'b0;
+      end
+      if (s_axil_rvalid && s_axil_rready) begin
+        read_done = 1'b1;
+        read_response = s_axil_rresp;
+        read_data = s_axil_rdata;
+        s_axil_rready_drive = 1'b0;
+      end
+      if (cycles == lag) begin
+        s_axil_arvalid_drive = 1'b1;
+      end
+      if (cycles == -lag) begin
+        s_axil_awvalid_drive = 1'b1;
+        s_axil_wvalid_drive = 1'b1;
+      end
+    end
+    lite_lock = 1'b0;
+
+    if (!(write_done && read_done)) begin
+      fail($sformatf("%s: the write or the read got no response", where));
+      return;
+    end
+    if (write_response !== write_expected)
+      fail($sformatf("%s: write answered %0d, expected %0d", where, write_response, write_expected));
+    if (read_response !== RESP_OKAY || read_data !== read_expected)
+      fail($sformatf("%s: read 0x%08h answered %0d, expected 0x%08h with OKAY", where, read_data,
+                     read_response, read_expected));
+    if (write_response === RESP_OKAY)
+      shadow_write(write_address, data, 4'hf);
+    if (write_address == ADDR_ID)
+      expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, {where, ", ID afterwards"});
+    else
+      expect_read(write_address, config_shadow[config_index(write_address)], 32'hffff_ffff,
+                  {where, ", written word afterwards"});
+  endtask
+
   // With PSCALE a NaN, the covariance and so every refit result is NaN, which converts to
   // coefficient 0: COEF_CUR leaves the initial set for zeros at index 512 of the second ring
   task automatic refit_with_nan_scale();
@@ -1425,6 +1507,59 @@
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
 
@@ -1726,6 +1861,138 @@
     expect_read(SWEEP_TARGET, 32'd0, 32'hffff_ffff, where);
   endtask
 
+  // Core resets inside ID reads. A read that the reset meets before the acknowledge must be
+  // answered SLVERR with data 0, so the identification never rides on a refused answer.
+  int id_refused_reads = 0;
+  int id_served_reads = 0;
+
+  task automatic check_id_answer(input string where, input bit completed, input logic [1:0] response,
+                                 input logic [31:0] data);
+    if (!completed)
+      fail($sformatf("%s: ID read got no response", where));
+    else if (response === RESP_SLVERR && data === 32'd0)
+      id_refused_reads++;
+    else if (response === RESP_OKAY && data === ID_VALUE)
+      id_served_reads++;
+    else
+      fail($sformatf("%s: ID read 0x%08h answered %0d, expected 0x%08h with OKAY or 0 with SLVERR",
+                     where, data, response, ID_VALUE));
+  endtask
+
+  task automatic id_read_core_reset(input int offset);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    string where;
+
+    where = $sformatf("core reset %0d core cycles into an ID read", offset);
+    fork
+      lite_read(ADDR_ID, data, response, completed);
+      begin
+        @(posedge lite_clk);
+        repeat (offset)
+          @(posedge core_clk);
+        #(core_period_ns / 4.0);
+        pulse_core_reset();
+      end
+    join
+    check_id_answer(where, completed, response, data);
+    wait_sweep_end(where);
+    reset_shadow();
+  endtask
+
+  // The write goes first and the ID read waits behind it, so a reset during the write's
+  // service reaches the branch of a read that waits while the core is in reset
+  task automatic id_read_behind_write_core_reset(input int offset);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] read_data;
+    bit write_done;
+    bit read_done;
+    int cycles;
+    string where;
+
+    where = $sformatf("core reset %0d core cycles after an ID read taken behind a write", offset);
+    lite_acquire();
+    @(posedge lite_clk);
+    s_axil_awvalid_drive = 1'b1;
+    s_axil_awaddr_drive = SWEEP_TARGET;
+    s_axil_wvalid_drive = 1'b1;
+    s_axil_wdata_drive = 32'h5555_aaaa;
+    s_axil_wstrb_drive = 4'hf;
+    s_axil_bready_drive = 1'b1;
+    @(posedge lite_clk);
+    s_axil_arvalid_drive = 1'b1;
+    s_axil_araddr_drive = ADDR_ID;
+    s_axil_rready_drive = 1'b1;
+    if (s_axil_awvalid && s_axil_awready)
+      s_axil_awvalid_drive = 1'b0;
+    if (s_axil_wvalid && s_axil_wready)
+      s_axil_wvalid_drive = 1'b0;
+    write_done = 1'b0;
+    read_done = 1'b0;
+    cycles = 0;
+    fork
+      while (!(write_done && read_done) && cycles < LITE_TIMEOUT) begin
+        @(posedge lite_clk);
+        cycles++;
+        if (s_axil_arvalid && s_axil_arready)
+          s_axil_arvalid_drive = 1'b0;
+        if (s_axil_awvalid && s_axil_awready)
+          s_axil_awvalid_drive = 1'b0;
+        if (s_axil_wvalid && s_axil_wready)
+          s_axil_wvalid_drive = 1'b0;
+        if (s_axil_bvalid && s_axil_bready) begin
+          write_done = 1'b1;
+          write_response = s_axil_bresp;
+          s_axil_bready_drive = 1'b0;
+        end
+        if (s_axil_rvalid && s_axil_rready) begin
+          read_done = 1'b1;
+          read_response = s_axil_rresp;
+          read_data = s_axil_rdata;
+          s_axil_rready_drive = 1'b0;
+        end
+      end
+      begin
+        @(posedge lite_clk);
+        repeat (offset)
+          @(posedge core_clk);
+        #(core_period_ns / 4.0);
+        pulse_core_reset();
+      end
+    join
+    lite_lock = 1'b0;
+
+    if (!write_done)
+      fail($sformatf("%s: the write got no response", where));
+    else if (write_response !== RESP_OKAY && write_response !== RESP_SLVERR)
+      fail($sformatf("%s: write answered %0d", where, write_response));
+    check_id_answer(where, read_done, read_response, read_data);
+    wait_sweep_end(where);
+    reset_shadow();
+  endtask
+
+  // Both sweeps must meet some reads before their acknowledge and serve others, or they
+  // missed the window they are meant to cover
+  task automatic id_read_resets();
+    id_refused_reads = 0;
+    id_served_reads = 0;
+    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
+      id_read_core_reset(offset);
+    if (id_refused_reads == 0 || id_served_reads == 0)
+      fail($sformatf("core resets into an ID read: %0d refused and %0d served, expected some of each",
+                     id_refused_reads, id_served_reads));
+
+    id_refused_reads = 0;
+    id_served_reads = 0;
+    for (int offset = 0; offset < 12; offset++)
+      id_read_behind_write_core_reset(offset);
+    if (id_refused_reads == 0 || id_served_reads == 0)
+      fail($sformatf("core resets after an ID read behind a write: %0d refused and %0d served, expected some of each",
+                     id_refused_reads, id_served_reads));
+  endtask
+
   task automatic sweep_transfer_resets();
     lite_skew = 1'b0;
     for (int index = 0; index < CONFIG_WORDS; index++)
@@ -1738,17 +2005,41 @@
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
@@ -1873,11 +2164,14 @@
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
@@ -1888,6 +2182,12 @@
 
     write_with_read(CHANNEL_BASE + 3 * CHANNEL_STRIDE + 8'h0c, 32'ha5c3_5a3c);
     write_with_read(ADDR_CTRL, 32'h9);
+
+    // ID beside a write to itself and beside a CTRL write, in both orders and together
+    write_beside_read(ADDR_ID, ~ID_VALUE, ADDR_ID, ID_VALUE, 0);
+    write_beside_read(ADDR_CTRL, 32'h6, ADDR_ID, ID_VALUE, 0);
+    write_beside_read(ADDR_CTRL, 32'h3, ADDR_ID, ID_VALUE, 1);
+    write_beside_read(ADDR_CTRL, 32'h9, ADDR_ID, ID_VALUE, -1);
     check_configuration("after writes and reads offered together");
     refit_with_nan_scale();
   endtask
@@ -1989,11 +2289,17 @@
     centre_sample_after_reset("first sample after a core reset mid-readout");
     check_configuration("after a core reset mid-readout");
 
+    // ID in the first lite cycle after a lite reset and after a core reset
+    id_after_resets();
+
     // Each reset in each cycle of a register write and read
     sweep_transfer_resets();
     for (int offset = 0; offset < 4; offset++)
       write_behind_read_across_core_reset(offset);
 
+    // Core resets inside ID reads, alone and behind a write
+    id_read_resets();
+
     // Core resets across a refit
     refit_resets();
   endtask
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
