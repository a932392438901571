// Coverage map: four unsigned banks fed from the E9 footprint registers, read at E10 and written
// at E12. During a readout the same banks are read and cleared two at a time through the op port.
// The memory test of the four banks has its controller here, on a clock gate of its own.
module hma_coverage (
  input  logic         clk,
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         footprint_valid,
  input  logic [39:0]  footprint_address,
  input  logic [35:0]  footprint_weight,
  input  logic         readout_request,
  input  logic         readout_row_parity,
  input  logic [9:0]   readout_address,
  input  logic         wafer_started,
  output logic [127:0] read_data,
  output logic         overflow,
  output logic         sweep_busy,
  input  logic         test_take,
  output logic         test_busy,
  output logic [3:0]   test_fail,
  output logic [1:0]   test_first_sram,
  output logic         test_first_port,
  output logic         test_first_solid,
  output logic [2:0]   test_first_element,
  output logic [9:0]   test_first_addr
);

  logic [3:0] bank_overflow;
  logic [3:0] bank_sweep_busy;

  logic       test_clk;
  logic       test_clock_on;
  logic       test_start;
  logic       test_running;
  logic       test_sram_enable;
  logic       test_read;
  logic       test_write;
  logic       test_b_reads;
  logic [9:0] test_addr;
  logic       test_solid;
  logic       test_one;
  logic [3:0] test_sram_fail;

  // Memory test clock and controller
  // The gate is open in reset, so that BIST_EN takes its synchronous clear, and from the start
  // until the controller has finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_start <= 1'b0;
      test_clock_on <= 1'b1;
    end else begin
      test_start <= test_take;
      test_clock_on <= test_take | test_start | test_running;
    end
  end

  assign test_busy = test_take | test_start | test_running;

  hma_clock_gate u_test_gate (
    .clk         (bank_clk),
    .enable      (test_clock_on),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  hma_mbist u_mbist (
    .clk           (test_clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .busy          (test_running),
    .sram_enable   (test_sram_enable),
    .sram_read     (test_read),
    .sram_write    (test_write),
    .sram_b_reads  (test_b_reads),
    .sram_addr     (test_addr),
    .sram_solid    (test_solid),
    .sram_one      (test_one),
    .sram_fail     (test_sram_fail),
    .fail          (test_fail),
    .first_sram    (test_first_sram),
    .first_port    (test_first_port),
    .first_solid   (test_first_solid),
    .first_element (test_first_element),
    .first_addr    (test_first_addr)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       readout_select;
    logic       operation_valid;
    logic [9:0] operation_address;
    logic [8:0] operation_weight;

    // A beat reads banks {parity, 0} and {parity, 1}
    assign readout_select = readout_request & (readout_row_parity == bank[1]);
    assign operation_valid = footprint_valid | readout_select;
    assign operation_address = readout_request ? readout_address : footprint_address[10*bank +: 10];
    assign operation_weight = footprint_weight[9*bank +: 9] & {9{~readout_request}};

    hma_bank #(.SIGNED_SUM(1'b0), .TERM_WIDTH(9)) u_bank (
      .clk          (bank_clk),
      .bist_clk     (test_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .op_valid     (operation_valid),
      .op_clear     (readout_request),
      .op_addr      (operation_address),
      .op_term      (operation_weight),
      .rd_data      (read_data[32*bank +: 32]),
      .overflow     (bank_overflow[bank]),
      .sweep_busy   (bank_sweep_busy[bank]),
      .bist_enable  (test_sram_enable),
      .bist_read    (test_read),
      .bist_write   (test_write),
      .bist_b_reads (test_b_reads),
      .bist_addr    (test_addr),
      .bist_solid   (test_solid),
      .bist_one     (test_one),
      .bist_fail    (test_sram_fail[bank])
    );
  end

  assign sweep_busy = |bank_sweep_busy;

  // Sticky wrap flag, cleared when a wafer opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (wafer_started) begin
      overflow <= 1'b0;
    end else if (|bank_overflow) begin
      overflow <= 1'b1;
    end
  end

endmodule
