// Reset synchronizers for the core, lite and pass-through domains
module hma_reset (
  input  logic core_clk,
  input  logic lite_clk,
  input  logic pt_clk,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic pt_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_crossing_reset_n,
  output logic lite_reset_n,
  output logic pt_reset_n
);

  logic core_release;
  logic core_crossing_release;
  logic lite_release;
  logic pt_release;

  // Asynchronous assertion, synchronized release
  hma_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  hma_sync u_pt_sync (
    .clk   (pt_clk),
    .rst_n (pt_rst_n),
    .d     (1'b1),
    .q     (pt_release)
  );

  // Crossing registers see both edges of their reset on a clock edge only, so that an
  // asynchronous reset never changes a register between edges of the other domain. The lite
  // domain holds nothing else, so this is its only reset.
  hma_sync u_core_crossing_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_crossing_release)
  );

  hma_sync u_lite_sync (
    .clk   (lite_clk),
    .rst_n (1'b1),
    .d     (lite_rst_n),
    .q     (lite_release)
  );

  // Bypass in test mode
  assign core_reset_n = core_release | test_mode;
  assign core_crossing_reset_n = core_crossing_release | test_mode;
  assign lite_reset_n = lite_release | test_mode;
  assign pt_reset_n = pt_release | test_mode;

endmodule
