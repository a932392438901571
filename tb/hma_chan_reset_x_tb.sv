// Four-state reset run of hma_chan: st_busy and st_overflow never unknown after a reset
`timescale 1ns/1ps
module hma_chan_reset_x_tb;

  localparam real PERIOD_NS = 9.7087;
  localparam int SWEEP_CYCLES = 1100;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Inputs change a little after the edge that launches them
  logic        bg_valid = 1'b0;
  logic        bg_first = 1'b0;
  logic [15:0] bg_radius = '0;
  logic [15:0] bg_haze = '0;
  logic        sc_valid = 1'b0;
  logic [39:0] sc_addr = '0;
  logic [35:0] sc_weight = '0;
  logic        st_busy;
  logic        st_overflow;
  logic [31:0] st_coef;
  logic [63:0] ro_data;
  logic [3:0]  scan_out;

  hma_chan dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bg_valid      (bg_valid),
    .bg_first      (bg_first),
    .bg_ring_start (1'b0),
    .bg_radius     (bg_radius),
    .bg_haze       (bg_haze),
    .sc_valid      (sc_valid),
    .sc_addr       (sc_addr),
    .sc_weight     (sc_weight),
    .cfg_write     (1'b0),
    .cfg_addr      (3'd0),
    .cfg_wdata     (32'd0),
    .cfg_coef_sel  (2'd0),
    .st_coef       (st_coef),
    .ro_req        (1'b0),
    .ro_row_parity (1'b0),
    .ro_addr       (10'd0),
    .ro_data       (ro_data),
    .st_busy       (st_busy),
    .st_overflow   (st_overflow)
  );

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int busy_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (st_busy === 1'b1) busy_cycles++;
      if ($isunknown({st_busy, st_overflow})) begin
        if (unknown < 10) $display("xreset: at %0.1f ns st_busy %b st_overflow %b", $realtime, st_busy, st_overflow);
        unknown++;
      end
    end
  end

  // A wafer's first samples: the footprint follows its sample by ten cycles
  task automatic send_samples(int count);
    for (int sample = 0; sample < count + 10; sample++) begin
      @(posedge clk);
      #0.5;
      bg_valid = sample < count;
      bg_first = sample == 0;
      bg_radius = $urandom;
      bg_haze = $urandom;
      sc_valid = sample >= 10;
      for (int bank = 0; bank < 4; bank++) begin
        sc_addr[10 * bank +: 10] = $urandom;
        sc_weight[9 * bank +: 9] = $urandom_range(256);
      end
    end
    @(posedge clk);
    #0.5;
    bg_valid = 1'b0;
    bg_first = 1'b0;
    sc_valid = 1'b0;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    #0.5;
    if (!$isunknown({st_busy, st_overflow})) begin
      $display("xreset: the outputs are known before any reset, so the start was not unknown");
      unknown++;
    end

    // Power-on reset and the sweep
    #0.5 rst_n = 1'b0;
    cycles(8);
    checking = 1'b1;
    cycles(8);
    #0.3 rst_n = 1'b1;
    cycles(SWEEP_CYCLES);
    $display("xreset: power-on reset and the sweep: %0d unknown, busy for %0d cycles", unknown, busy_cycles);

    // A reset while samples are in the pipeline, with the inputs quiet again by its release
    fork
      send_samples(20);
      begin
        cycles(25);
        #0.3 rst_n = 1'b0;
        cycles(12);
        #0.3 rst_n = 1'b1;
      end
    join
    cycles(SWEEP_CYCLES);

    $display("xreset: %0d samples of st_busy and st_overflow, %0d unknown, busy for %0d cycles in all",
             samples, unknown, busy_cycles);
    if (unknown == 0 && samples > 0) begin
      $display("xreset PASS: hma_chan");
    end else begin
      $display("xreset FAIL: hma_chan");
      $error("unknown status outputs after reset");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("xreset FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
