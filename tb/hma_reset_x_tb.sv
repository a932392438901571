// Four-state reset run of hma_top: no control output unknown after a reset, from an all-X start
`timescale 1ns/1ps
module hma_reset_x_tb;

  localparam real CORE_PERIOD_NS = 9.7087;
  localparam real PT_PERIOD_NS = 8.0;
  localparam int SWEEP_CYCLES = 1100;

  // Clocks: lite_clk rises on every second core_clk rising edge, pt_clk is unrelated
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk = 1'b0;

  // Both edges in the same blocking assignment step, so that no lite flop sees a core
  // register's new value
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end
  initial begin
    #3.3;
    forever #(PT_PERIOD_NS / 2) pt_clk = ~pt_clk;
  end

  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  // Ports
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [95:0]  smp_data = '0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tuser;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = 8'h08;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [191:0] pt_in = '0;
  logic [191:0] pt_out;
  logic [21:0]  scan_out;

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
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // Control outputs of the top, and the partitions' status outputs
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(smp_ready)) names = {names, " smp_ready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) names = {names, " m_axis_tuser"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    if ($isunknown(dut.u_chan0.st_busy)) names = {names, " u_chan0.st_busy"};
    if ($isunknown(dut.u_chan0.st_overflow)) names = {names, " u_chan0.st_overflow"};
    if ($isunknown(dut.u_chan1.st_busy)) names = {names, " u_chan1.st_busy"};
    if ($isunknown(dut.u_chan1.st_overflow)) names = {names, " u_chan1.st_overflow"};
    if ($isunknown(dut.u_chan2.st_busy)) names = {names, " u_chan2.st_busy"};
    if ($isunknown(dut.u_chan2.st_overflow)) names = {names, " u_chan2.st_overflow"};
    if ($isunknown(dut.u_chan3.st_busy)) names = {names, " u_chan3.st_busy"};
    if ($isunknown(dut.u_chan3.st_overflow)) names = {names, " u_chan3.st_overflow"};
    return names;
  endfunction

  // Checking starts once every domain has had its first reset for the minimum length
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int phase_unknown = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      samples++;
      names = unknown_outputs();
      if (names != "") begin
        if (unknown < 10) $display("xreset: at %0.1f ns unknown:%s", $realtime, names);
        unknown++;
        phase_unknown++;
      end
    end
  end

  // Traffic, so that each reset falls on a busy block: a CTRL write that enables channels 0
  // and 2 and a STATUS read kept pending, samples offered whenever the block may take them,
  // then a readout command
  bit lite_traffic = 1'b0;
  bit sample_traffic = 1'b0;
  logic [7:0] write_address = 8'h00;
  logic [31:0] write_data = 32'h0000_0005;

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
    end else begin
      if (!s_axil_awvalid || s_axil_awready) begin
        s_axil_awvalid <= lite_traffic;
        s_axil_awaddr <= write_address;
      end
      if (!s_axil_wvalid || s_axil_wready) begin
        s_axil_wvalid <= lite_traffic;
        s_axil_wdata <= write_data;
      end
      if (!s_axil_arvalid || s_axil_arready) s_axil_arvalid <= lite_traffic;
    end
  end

  always @(posedge core_clk) begin
    smp_valid <= #0.5 sample_traffic;
    smp_data <= #0.5 {$urandom, $urandom, $urandom};
  end

  // Traffic counts, to show that the resets met a busy block
  int accepted = 0;
  int beats = 0;
  int write_responses = 0;
  int read_responses = 0;

  always @(posedge core_clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) accepted++;
    if (m_axis_tvalid === 1'b1) beats++;
  end

  always @(posedge lite_clk) begin
    if (s_axil_bvalid === 1'b1) write_responses++;
    if (s_axil_rvalid === 1'b1) read_responses++;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic phase_end(string name);
    $display("xreset: %s: %0d unknown samples (so far %0d samples accepted, %0d beats, %0d write and %0d read responses)",
             name, phase_unknown, accepted, beats, write_responses, read_responses);
    phase_unknown = 0;
  endtask

  initial begin
    // All state starts unknown, which the outputs must show before the first reset
    #0.5;
    if (unknown_outputs() == "") begin
      $display("xreset: the outputs are known before any reset, so the start was not unknown");
      unknown++;
    end

    // Power-on: every reset asserted for longer than its minimum, then released apart
    #0.5;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    core_cycles(16);
    checking = 1'b1;
    #0.3 core_rst_n = 1'b1;
    core_cycles(3);
    #0.3 lite_rst_n = 1'b1;
    core_cycles(5);
    #0.3 pt_rst_n = 1'b1;
    core_cycles(SWEEP_CYCLES);
    phase_end("power-on resets and the sweep");

    // Samples into channels 0 and 2, then a readout, which the core reset cuts short
    lite_traffic = 1'b1;
    core_cycles(40);
    sample_traffic = 1'b1;
    core_cycles(200);
    sample_traffic = 1'b0;
    write_address = 8'h04;
    write_data = 32'h0000_0001;
    wait (m_axis_tvalid === 1'b1);
    core_cycles(300);
    #0.3 core_rst_n = 1'b0;
    write_address = 8'h00;
    write_data = 32'h0000_0005;
    core_cycles(12);
    #0.3 core_rst_n = 1'b1;
    core_cycles(SWEEP_CYCLES);
    phase_end("core reset during a readout, and the sweep");

    // The lite and pass-through resets, each alone, with samples and transfers running
    sample_traffic = 1'b1;
    core_cycles(100);
    #0.3 lite_rst_n = 1'b0;
    core_cycles(12);
    #0.3 lite_rst_n = 1'b1;
    core_cycles(100);
    phase_end("lite reset");

    #0.3 pt_rst_n = 1'b0;
    core_cycles(12);
    #0.3 pt_rst_n = 1'b1;
    core_cycles(100);
    phase_end("pass-through reset");

    lite_traffic = 1'b0;
    sample_traffic = 1'b0;
    core_cycles(50);
    phase_end("idle");

    $display("xreset: %0d samples of 11 control outputs and 8 partition status outputs, %0d unknown",
             samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("xreset PASS: hma_top");
    end else begin
      $display("xreset FAIL: hma_top");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("xreset FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
