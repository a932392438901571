// One channel partition: background correction, refit and the channel's haze map.
// A sample's radius and haze arrive ten cycles ahead of its bank addresses and weights, which
// is the time the background evaluator takes to form the residual. Each of the four banks then
// adds the weighted residual at its address. Readout reads and clears two banks of one row
// parity at a time. Every input and output is registered here.
// A configuration write of the key to word 6 starts the memory test of the four SRAMs, which
// holds st_busy high while it runs. Word 7 puts its result word on st_coef in place of the
// coefficient.
module hma_chan #(
  parameter int POLY_ORDER = 1
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bg_valid,
  input  logic        bg_first,
  input  logic        bg_ring_start,
  input  logic [15:0] bg_radius,
  input  logic [15:0] bg_haze,
  input  logic        sc_valid,
  input  logic [39:0] sc_addr,
  input  logic [35:0] sc_weight,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [1:0]  cfg_coef_sel,
  output logic [31:0] st_coef,
  input  logic        ro_req,
  input  logic        ro_row_parity,
  input  logic [9:0]  ro_addr,
  output logic [63:0] ro_data,
  output logic        st_busy,
  output logic        st_overflow
);

  if (POLY_ORDER < 1 || POLY_ORDER > 3) begin : g_order_check
    $error("hma_chan: POLY_ORDER must be 1, 2 or 3");
  end

  localparam int COEFS = POLY_ORDER + 1;

  // Scatter registers load ten edges after the background registers of the same sample.
  localparam int SCATTER_DELAY = 10;

  localparam logic [2:0] CFG_PSCALE = 3'd4;
  localparam logic [2:0] CFG_LAMBDA = 3'd5;
  localparam logic [2:0] CFG_TEST_START = 3'd6;
  localparam logic [2:0] CFG_TEST_RESULT = 3'd7;
  localparam logic [31:0] TEST_KEY = 32'h4D42_5354;
  localparam logic [31:0] PSCALE_RESET = 32'h447a_0000;
  localparam logic [31:0] LAMBDA_RESET = 32'h3f80_0000;

  logic              bg_valid_q;
  logic              bg_first_q;
  logic              bg_ring_start_q;
  logic [15:0]       bg_radius_q;
  logic [15:0]       bg_haze_q;
  logic              sc_valid_q;
  logic [39:0]       sc_addr_q;
  logic [35:0]       sc_weight_q;
  logic              cfg_write_q;
  logic [2:0]        cfg_addr_q;
  logic [31:0]       cfg_wdata_q;
  logic [1:0]        cfg_coef_sel_q;
  logic              ro_req_q;
  logic              ro_row_parity_q;
  logic [9:0]        ro_addr_q;

  logic [32*COEFS-1:0] coef_init;
  logic [31:0]         pscale;
  logic [31:0]         lambda;
  logic [32*COEFS-1:0] coef_active;
  logic [32*COEFS-1:0] coef_new;
  logic [31:0]         coef_selected;

  logic        wafer_open;
  logic        refit_load;
  logic        refit_start;
  logic        refit_busy;
  logic        refit_done;
  logic [31:0] ring_count;
  logic [47:0] ring_sum_radius;
  logic [47:0] ring_sum_haze;
  logic        sample_switch;
  logic        background_busy;
  logic [17:0] residual;

  logic [3:0]        bank_valid;
  logic [9:0]        bank_addr [0:3];
  logic signed [27:0] weighted [0:3];
  logic [17:0]       term [0:3];
  logic [31:0]       bank_data [0:3];
  logic [3:0]        bank_overflow;
  logic [3:0]        bank_sweep;

  logic        operation;
  logic        operation_read;
  logic        operation_add;
  logic        readout_read;
  logic        readout_data;
  logic        readout_parity_read;
  logic        readout_parity_data;

  logic        test_clk;
  logic        test_clock_on;
  logic        test_take;
  logic        test_start;
  logic        test_busy;
  logic        test_result_view;
  logic        test_sram_enable;
  logic        test_read;
  logic        test_write;
  logic        test_b_reads;
  logic [9:0]  test_addr;
  logic        test_solid;
  logic        test_one;
  logic [3:0]  test_sram_fail;
  logic [3:0]  test_fail;
  logic [1:0]  test_first_sram;
  logic        test_first_port;
  logic        test_first_solid;
  logic [2:0]  test_first_element;
  logic [9:0]  test_first_addr;
  logic [31:0] test_result;
  logic        test_finished;

  assign scan_out = '0;

  // Input registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_valid_q <= 1'b0;
      bg_first_q <= 1'b0;
      bg_ring_start_q <= 1'b0;
      bg_radius_q <= '0;
      bg_haze_q <= '0;
      sc_valid_q <= 1'b0;
      sc_addr_q <= '0;
      sc_weight_q <= '0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      cfg_coef_sel_q <= '0;
      ro_req_q <= 1'b0;
      ro_row_parity_q <= 1'b0;
      ro_addr_q <= '0;
    end else begin
      bg_valid_q <= bg_valid;
      bg_first_q <= bg_first;
      bg_ring_start_q <= bg_ring_start;
      bg_radius_q <= bg_radius;
      bg_haze_q <= bg_haze;
      sc_valid_q <= sc_valid;
      sc_addr_q <= sc_addr;
      sc_weight_q <= sc_weight;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      cfg_coef_sel_q <= cfg_coef_sel;
      ro_req_q <= ro_req;
      ro_row_parity_q <= ro_row_parity;
      ro_addr_q <= ro_addr;
    end
  end

  // Configuration words
  // Initial coefficients above the order are unused and not stored.
  for (genvar k = 0; k < COEFS; k++) begin : g_coef_init
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_init[32*k +: 32] <= '0;
      end else if (cfg_write_q && cfg_addr_q == 3'(k)) begin
        coef_init[32*k +: 32] <= cfg_wdata_q;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pscale <= PSCALE_RESET;
      lambda <= LAMBDA_RESET;
    end else if (cfg_write_q) begin
      if (cfg_addr_q == CFG_PSCALE) begin
        pscale <= cfg_wdata_q;
      end
      if (cfg_addr_q == CFG_LAMBDA) begin
        lambda <= cfg_wdata_q;
      end
    end
  end

  // Current coefficient read-back
  always_comb begin
    coef_selected = '0;
    for (int k = 0; k < COEFS; k++) begin
      if (cfg_coef_sel_q == 2'(k)) begin
        coef_selected = coef_active[32*k +: 32];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_coef <= '0;
    end else if (test_result_view) begin
      st_coef <= test_result;
    end else begin
      st_coef <= coef_selected;
    end
  end

  // Memory test start and result view
  // A start is ignored during the clear sweep, and by the controller while a test runs
  assign test_take = cfg_write_q & (cfg_addr_q == CFG_TEST_START) & (cfg_wdata_q == TEST_KEY) & ~(|bank_sweep);

  // Finished: a test has run to its end since reset, so a zero result means a pass
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_start <= 1'b0;
      test_result_view <= 1'b0;
      test_finished <= 1'b0;
    end else begin
      test_start <= test_take;
      if (test_start) begin
        test_finished <= 1'b0;
      end else if (test_busy) begin
        test_finished <= 1'b1;
      end
      if (cfg_write_q && cfg_addr_q == CFG_TEST_RESULT) begin
        test_result_view <= cfg_wdata_q[0];
      end
    end
  end

  assign test_result = {10'd0, test_finished & ~test_busy, test_first_addr, test_first_element, test_first_solid,
                        test_first_port, test_first_sram, test_fail};

  // Memory test clock
  // The gate is open in reset, so that BIST_EN takes its synchronous clear, and from the start
  // until the controller has finished.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_clock_on <= 1'b1;
    end else begin
      test_clock_on <= test_take | test_start | test_busy;
    end
  end

  hma_clock_gate u_test_gate (
    .clk         (core_clk),
    .enable      (test_clock_on),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  hma_mbist u_mbist (
    .clk           (test_clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .busy          (test_busy),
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

  // Ring statistics and switch
  hma_ring u_ring (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .sample_valid      (bg_valid_q),
    .sample_first      (bg_first_q),
    .sample_ring_start (bg_ring_start_q),
    .radius            (bg_radius_q),
    .haze              (bg_haze_q),
    .refit_busy        (refit_busy),
    .refit_done        (refit_done),
    .refit_load        (refit_load),
    .refit_start       (refit_start),
    .count             (ring_count),
    .sum_radius        (ring_sum_radius),
    .sum_haze          (ring_sum_haze),
    .sample_switch     (sample_switch)
  );

  // Refit engine
  hma_refit #(
    .ORDER (POLY_ORDER)
  ) u_refit (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .load       (refit_load),
    .coef_init  (coef_init),
    .pscale     (pscale),
    .lambda     (lambda),
    .start      (refit_start),
    .count      (ring_count),
    .sum_radius (ring_sum_radius),
    .sum_haze   (ring_sum_haze),
    .busy       (refit_busy),
    .coef_valid (refit_done),
    .coef_new   (coef_new)
  );

  // Background and residual
  hma_background #(
    .ORDER (POLY_ORDER),
    .DEPTH (SCATTER_DELAY)
  ) u_background (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .sample_valid  (bg_valid_q),
    .sample_load   (bg_first_q),
    .sample_switch (sample_switch),
    .radius        (bg_radius_q),
    .haze          (bg_haze_q),
    .coef_init     (coef_init),
    .coef_new      (coef_new),
    .coef_active   (coef_active),
    .residual      (residual),
    .busy          (background_busy)
  );

  // Weighting and banks
  // The rounding constant goes into the product's own sum, so no second carry chain follows it.
  // Samples and readout never share a cycle: readout starts after the pipeline has drained.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign weighted[b] = $signed(residual) * $signed({1'b0, sc_weight_q[9*b +: 9]}) + 28'sd128;
    assign term[b] = weighted[b][25:8];
    assign bank_valid[b] = sc_valid_q | (ro_req_q & (ro_row_parity_q == 1'(b / 2)));
    assign bank_addr[b] = ro_req_q ? ro_addr_q : sc_addr_q[10*b +: 10];

    hma_bank #(
      .SIGNED_SUM (1'b1)
    ) u_bank (
      .clk          (core_clk),
      .bist_clk     (test_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .op_valid     (bank_valid[b]),
      .op_clear     (ro_req_q),
      .op_addr      (bank_addr[b]),
      .op_term      (32'($signed(term[b]))),
      .rd_data      (bank_data[b]),
      .overflow     (bank_overflow[b]),
      .sweep_busy   (bank_sweep[b]),
      .bist_enable  (test_sram_enable),
      .bist_read    (test_read),
      .bist_write   (test_write),
      .bist_b_reads (test_b_reads),
      .bist_addr    (test_addr),
      .bist_solid   (test_solid),
      .bist_one     (test_one),
      .bist_fail    (test_sram_fail[b])
    );
  end

  // Overflow flag
  assign wafer_open = bg_valid_q & bg_first_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_overflow <= 1'b0;
    end else if (wafer_open) begin
      st_overflow <= 1'b0;
    end else if (|bank_overflow) begin
      st_overflow <= 1'b1;
    end
  end

  // Readout
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_read <= 1'b0;
      readout_data <= 1'b0;
      readout_parity_read <= 1'b0;
      readout_parity_data <= 1'b0;
    end else begin
      readout_read <= ro_req_q;
      readout_data <= readout_read;
      readout_parity_read <= ro_row_parity_q;
      readout_parity_data <= readout_parity_read;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_data <= '0;
    end else if (readout_data && readout_parity_data) begin
      ro_data <= {bank_data[3], bank_data[2]};
    end else if (readout_data) begin
      ro_data <= {bank_data[1], bank_data[0]};
    end else begin
      ro_data <= '0;
    end
  end

  // Busy flag
  assign operation = sc_valid_q | ro_req_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_read <= 1'b0;
      operation_add <= 1'b0;
    end else begin
      operation_read <= operation;
      operation_add <= operation_read;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy <= 1'b1;
    end else begin
      st_busy <= (|bank_sweep) | bg_valid_q | background_busy | operation | operation_read
               | operation_add | (|bank_overflow) | refit_busy | test_take | test_start | test_busy;
    end
  end

  // Interface checks
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(sc_valid_q && ro_req_q))
        else $error("hma_chan: readout request while a sample reaches the banks");
      assert (!(test_busy && (bg_valid_q || sc_valid_q || ro_req_q)))
        else $error("hma_chan: sample, scatter or readout request during the memory test");
    end
  end

endmodule
