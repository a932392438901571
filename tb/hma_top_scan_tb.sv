// Scan shift of the top's own chains in its netlist, with the partitions as stubs
`timescale 1ns/1ps
module hma_top_scan_tb;

  logic clk = 1'b0;
  logic [21:0] scan_in;
  wire [21:0] scan_out;

  always #25 clk = ~clk;

  hma_top dut (
    .core_clk       (clk),
    .lite_clk       (clk),
    .pt_clk         (clk),
    .core_rst_n     (1'b1),
    .lite_rst_n     (1'b1),
    .pt_rst_n       (1'b1),
    .smp_valid      (1'b0),
    .smp_ready      (),
    .smp_data       (96'd0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .pt_in          (192'd0),
    .pt_out         (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hma_scan_shift #(.CHAINS(22), .FIRST(16)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #1ms;
    $error("scan: watchdog");
    $finish;
  end

endmodule
