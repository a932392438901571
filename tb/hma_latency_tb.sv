// Latency of hma_top from the edge that accepts a sample to each bank's port B write of it
`timescale 1ns/1ps
module hma_latency_tb;

  localparam real CORE_PERIOD_NS = 9.7087;
  localparam int LIMIT = 20;
  localparam int WINDOW = 40;

  // Cycles stated in the specification, section Pipeline and latency
  localparam int PARTITION_EXPECTED = 15;
  localparam int COVERAGE_EXPECTED = 12;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  always #4 pt_clk = ~pt_clk;

  // Resets fall at 1 ns, so that every asynchronous clear sees an edge
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  initial begin
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
  end

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic        wvalid = 1'b0;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic [7:0]  awaddr = '0;
  logic [31:0] wdata = '0;

  hma_top dut (
    .core_clk       (core_clk),
    .lite_clk       (lite_clk),
    .pt_clk         (pt_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .pt_rst_n       (pt_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .pt_in          (192'd0),
    .pt_out         (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       ()
  );

  // Core edges, counted on the edge itself so that every watcher reads the same number
  int edge_count = 0;
  int accepted_edge = -1;

  always @(posedge core_clk) begin
    if (smp_valid && smp_ready && accepted_edge < 0) accepted_edge = edge_count;
    edge_count <= edge_count + 1;
  end

  // Port B writes at the bank macros' pins: banks 0..15 of the partitions, 16..19 coverage
  int write_edge [20];
  int writes [20];

  initial
    for (int bank = 0; bank < 20; bank++) begin
      write_edge[bank] = -1;
      writes[bank] = 0;
    end

  `define HMA_WATCH(INDEX, MACRO) \
    always @(posedge MACRO.B_CLK) \
      if (accepted_edge >= 0 && MACRO.B_MEN === 1'b1 && MACRO.B_WEN === 1'b1) begin \
        if (writes[INDEX] == 0) write_edge[INDEX] = edge_count; \
        writes[INDEX]++; \
      end

  `HMA_WATCH(0, dut.u_chan0.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(1, dut.u_chan0.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(2, dut.u_chan0.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(3, dut.u_chan0.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(4, dut.u_chan1.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(5, dut.u_chan1.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(6, dut.u_chan1.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(7, dut.u_chan1.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(8, dut.u_chan2.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(9, dut.u_chan2.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(10, dut.u_chan2.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(11, dut.u_chan2.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(12, dut.u_chan3.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(13, dut.u_chan3.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(14, dut.u_chan3.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(15, dut.u_chan3.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(16, dut.u_coverage.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(17, dut.u_coverage.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(18, dut.u_coverage.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(19, dut.u_coverage.g_bank[3].u_bank.u_ram.u_macro)

  `undef HMA_WATCH

  // One AXI4-Lite write, inputs changed a little after the edge
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    @(posedge lite_clk);
    #0.5;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    fork
      begin
        do @(posedge lite_clk); while (!awready);
        #0.5 awvalid = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (!wready);
        #0.5 wvalid = 1'b0;
      end
    join
    do @(posedge lite_clk); while (!bvalid);
    if (bresp != 2'b00) $display("latency: write of 0x%08h to 0x%02h answered %b", data, address, bresp);
  endtask

  initial begin
    int failures;
    int latency;
    string name;

    failures = 0;

    // Reset, the clear sweep and all four channels enabled
    repeat (16) @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    wait (smp_ready === 1'b1);
    register_write(8'h00, 32'h0000_000f);
    repeat (8) @(posedge core_clk);

    // One sample, offered until taken
    @(posedge core_clk);
    #0.5;
    smp_valid = 1'b1;
    smp_data = {16'd700, 16'd600, 16'd500, 16'd400, 16'h2345, 16'h6000};
    do @(posedge core_clk); while (smp_ready !== 1'b1);
    #0.5 smp_valid = 1'b0;
    repeat (WINDOW) @(posedge core_clk);

    // Latency of every bank against the specification and the limit
    latency = 0;
    for (int bank = 0; bank < 20; bank++) begin
      int expected;
      expected = bank < 16 ? PARTITION_EXPECTED : COVERAGE_EXPECTED;
      name = bank < 16 ? $sformatf("u_chan%0d bank %0d", bank / 4, bank % 4) : $sformatf("coverage bank %0d", bank - 16);
      if (writes[bank] != 1) begin
        $display("latency: %s: %0d port B writes of the sample, expected 1", name, writes[bank]);
        failures++;
        continue;
      end
      $display("latency: %s: %0d cycles, specification %0d", name, write_edge[bank] - accepted_edge, expected);
      if (write_edge[bank] - accepted_edge != expected) failures++;
      if (write_edge[bank] - accepted_edge > latency) latency = write_edge[bank] - accepted_edge;
    end
    $display("latency: %0d cycles (limit %0d; specification %0d for the partitions, %0d for coverage)", latency,
             LIMIT, PARTITION_EXPECTED, COVERAGE_EXPECTED);
    if (latency > LIMIT) failures++;

    if (failures == 0) begin
      $display("latency PASS");
    end else begin
      $display("latency FAIL: %0d faults", failures);
      $error("latency");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("latency FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
