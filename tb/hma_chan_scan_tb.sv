// Scan shift of the partition's netlist
`timescale 1ns/1ps
module hma_chan_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  always #25 clk = ~clk;

  hma_chan dut (
    .core_clk      (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bg_valid      (1'b0),
    .bg_first      (1'b0),
    .bg_ring_start (1'b0),
    .bg_radius     (16'd0),
    .bg_haze       (16'd0),
    .sc_valid      (1'b0),
    .sc_addr       (40'd0),
    .sc_weight     (36'd0),
    .cfg_write     (1'b0),
    .cfg_addr      (3'd0),
    .cfg_wdata     (32'd0),
    .cfg_coef_sel  (2'd0),
    .st_coef       (),
    .ro_req        (1'b0),
    .ro_row_parity (1'b0),
    .ro_addr       (10'd0),
    .ro_data       (),
    .st_busy       (),
    .st_overflow   ()
  );

  hma_scan_shift #(.CHAINS(4), .FIRST(0)) u_shift (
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
