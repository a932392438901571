// Memory test testbench of hma_chan, at the partition's ports
module hma_chan_mbist_tb;

  localparam real DRIVE_DELAY_NS = 0.5;

  localparam logic [2:0] WORD_COEF_INIT0 = 3'd0;
  localparam logic [2:0] WORD_LAMBDA = 3'd5;
  localparam logic [2:0] WORD_TEST_START = 3'd6;
  localparam logic [2:0] WORD_TEST_RESULT = 3'd7;
  localparam logic [31:0] MBIST_KEY = 32'h4D42_5354;
  localparam logic [31:0] COEFFICIENT = 32'h0001_2345;

  localparam int RESET_CYCLES = 10;
  localparam int SWEEP_WORDS = 1024;
  localparam int SWEEP_LIMIT = 1040;
  localparam int SCATTER_DELAY = 10;
  localparam int BEATS = 2048;
  localparam int READ_LATENCY = 3;
  localparam int OPERATION_CYCLES = 40960;
  localparam int TEST_LIMIT = 100000;
  localparam int HISTORY = 1 << 17;

  real period_ns = 8.6956;
  string test_name = "start";

  // Clock, through an open gate as the top's root gate would be during a test
  logic core_clk = 1'b0;
  logic partition_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  hma_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (partition_clk)
  );

  // Ports
  logic        rst_n = 1'b1;
  logic        bg_valid_drive = 1'b0;
  logic        bg_first_drive = 1'b0;
  logic [15:0] bg_radius_drive = '0;
  logic [15:0] bg_haze_drive = '0;
  logic        sc_valid_drive = 1'b0;
  logic [39:0] sc_addr_drive = '0;
  logic [35:0] sc_weight_drive = '0;
  logic        cfg_write_drive = 1'b0;
  logic [2:0]  cfg_addr_drive = '0;
  logic [31:0] cfg_wdata_drive = '0;
  logic        ro_req_drive = 1'b0;
  logic        ro_row_parity_drive = 1'b0;
  logic [9:0]  ro_addr_drive = '0;

  wire         bg_valid;
  wire         bg_first;
  wire [15:0]  bg_radius;
  wire [15:0]  bg_haze;
  wire         sc_valid;
  wire [39:0]  sc_addr;
  wire [35:0]  sc_weight;
  wire         cfg_write;
  wire [2:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire         ro_req;
  wire         ro_row_parity;
  wire [9:0]   ro_addr;
  logic [31:0] st_coef;
  logic [63:0] ro_data;
  logic        st_busy;
  logic        st_overflow;
  logic [3:0]  scan_out;

  assign #DRIVE_DELAY_NS bg_valid = bg_valid_drive;
  assign #DRIVE_DELAY_NS bg_first = bg_first_drive;
  assign #DRIVE_DELAY_NS bg_radius = bg_radius_drive;
  assign #DRIVE_DELAY_NS bg_haze = bg_haze_drive;
  assign #DRIVE_DELAY_NS sc_valid = sc_valid_drive;
  assign #DRIVE_DELAY_NS sc_addr = sc_addr_drive;
  assign #DRIVE_DELAY_NS sc_weight = sc_weight_drive;
  assign #DRIVE_DELAY_NS cfg_write = cfg_write_drive;
  assign #DRIVE_DELAY_NS cfg_addr = cfg_addr_drive;
  assign #DRIVE_DELAY_NS cfg_wdata = cfg_wdata_drive;
  assign #DRIVE_DELAY_NS ro_req = ro_req_drive;
  assign #DRIVE_DELAY_NS ro_row_parity = ro_row_parity_drive;
  assign #DRIVE_DELAY_NS ro_addr = ro_addr_drive;

  hma_chan dut (
    .core_clk      (partition_clk),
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
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (2'd0),
    .st_coef       (st_coef),
    .ro_req        (ro_req),
    .ro_row_parity (ro_row_parity),
    .ro_addr       (ro_addr),
    .ro_data       (ro_data),
    .st_busy       (st_busy),
    .st_overflow   (st_overflow)
  );

  // Failures
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
      $fatal(1, "testbench checks failed");
    end
  endtask

  initial begin
    wait (error_count >= 20);
    finish_run();
  end

  // Edges are numbered from 1, and the outputs after edge k are recorded at the falling edge
  // that follows it, where cycle equals k
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit busy_history [HISTORY];
  logic [31:0] coef_history [HISTORY];
  realtime edge_time [HISTORY];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    edge_time[int'((cycle + 1) % HISTORY)] <= $realtime;
  end

  always @(negedge core_clk) begin
    busy_history[int'(cycle % HISTORY)] = st_busy;
    coef_history[int'(cycle % HISTORY)] = st_coef;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  function automatic bit busy_after(input longint edge_number);
    return busy_history[int'(edge_number % HISTORY)];
  endfunction

  function automatic logic [31:0] coef_after(input longint edge_number);
    return coef_history[int'(edge_number % HISTORY)];
  endfunction

  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // Reset asserted in the middle of a cycle and released just after an edge, as the top's
  // synchronizer does
  longint release_edge = 0;

  task automatic reset_partition();
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    release_edge = cycle;
    @(negedge core_clk);
  endtask

  // st_busy falls once the clear sweep has written every word
  task automatic wait_sweep(input string context_text);
    while (st_busy && cycle - release_edge < SWEEP_LIMIT + 20)
      @(negedge core_clk);
    if (st_busy || cycle - release_edge < SWEEP_WORDS || cycle - release_edge > SWEEP_LIMIT)
      fail($sformatf("%s: st_busy fell %0d cycles after the reset's release, expected %0d to %0d",
                     context_text, cycle - release_edge, SWEEP_WORDS, SWEEP_LIMIT));
  endtask

  // One configuration write, captured at the returned edge
  longint write_edge = 0;

  task automatic config_write(input logic [2:0] address, input logic [31:0] data);
    @(negedge core_clk);
    cfg_write_drive = 1'b1;
    cfg_addr_drive = address;
    cfg_wdata_drive = data;
    write_edge = cycle + 1;
    @(negedge core_clk);
    cfg_write_drive = 1'b0;
  endtask

  // st_coef changes two edges after the edge that captures the write
  task automatic check_view(input logic [2:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic [31:0] mask, input string context_text);
    logic [31:0] before_value;

    before_value = st_coef;
    config_write(address, data);
    wait_edges(3);
    if (coef_after(write_edge + 1) !== before_value)
      fail($sformatf("%s: st_coef 0x%08h one edge after the write, expected the old 0x%08h",
                     context_text, coef_after(write_edge + 1), before_value));
    if ((coef_after(write_edge + 2) & mask) !== (expected & mask))
      fail($sformatf("%s: st_coef 0x%08h two edges after the write, expected 0x%08h (mask 0x%08h)",
                     context_text, coef_after(write_edge + 2), expected, mask));
  endtask

  // Samples at random words of all four banks, with their scatter groups ten cycles later
  logic [75:0] scatter_line [SCATTER_DELAY];

  initial
    for (int stage = 0; stage < SCATTER_DELAY; stage++)
      scatter_line[stage] = '0;

  task automatic send_samples(input int count, input bit first);
    for (int index = 0; index <= count + SCATTER_DELAY; index++) begin
      logic [75:0] scatter;

      @(negedge core_clk);
      scatter = '0;
      if (index < count) begin
        bg_valid_drive = 1'b1;
        bg_first_drive = first && index == 0;
        bg_radius_drive = 16'($urandom);
        bg_haze_drive = 16'($urandom_range(500, 3000));
        scatter = {{4{9'd64}}, 10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom)};
      end else begin
        bg_valid_drive = 1'b0;
        bg_first_drive = 1'b0;
      end
      {sc_weight_drive, sc_addr_drive} = scatter_line[SCATTER_DELAY - 1];
      sc_valid_drive = scatter_line[SCATTER_DELAY - 1] != '0;
      for (int stage = SCATTER_DELAY - 1; stage > 0; stage--)
        scatter_line[stage] = scatter_line[stage - 1];
      scatter_line[0] = scatter;
    end
    sc_valid_drive = 1'b0;
    wait_edges(10);
    if (st_busy)
      fail("st_busy still high 20 cycles after the last sample");
  endtask

  // Reads and clears every word; returns how many were not zero
  task automatic read_all(input bit expect_zero, output int nonzero, input string context_text);
    longint request_edge [$];

    nonzero = 0;
    for (int beat = 0; beat < BEATS + READ_LATENCY + 1; beat++) begin
      @(negedge core_clk);
      if (request_edge.size() > 0 && request_edge[0] + READ_LATENCY == cycle) begin
        void'(request_edge.pop_front());
        nonzero += (ro_data[31:0] != 0) + (ro_data[63:32] != 0);
        if (expect_zero && ro_data !== 64'd0)
          fail($sformatf("%s: ro_data 0x%016h, expected zero", context_text, ro_data));
      end
      if (beat < BEATS) begin
        ro_req_drive = 1'b1;
        ro_row_parity_drive = beat[5];
        ro_addr_drive = {beat[10:6], beat[4:0]};
        request_edge.push_back(cycle + 1);
      end else begin
        ro_req_drive = 1'b0;
      end
    end
    wait_edges(4);
    if (st_busy)
      fail($sformatf("%s: st_busy high after the readout", context_text));
  endtask

  // Memory test, from the edge that captures the key to the edge after which st_busy falls
  longint start_capture = 0;
  longint test_end = 0;
  longint test_cycles = 0;

  task automatic start_test(input string context_text);
    if (st_busy)
      fail($sformatf("%s: st_busy high before the start", context_text));
    config_write(WORD_TEST_START, MBIST_KEY);
    start_capture = write_edge;
    wait_edges(2);
    if (busy_after(start_capture))
      fail($sformatf("%s: st_busy high after the edge that captured the start", context_text));
    if (!busy_after(start_capture + 1))
      fail($sformatf("%s: st_busy low after the edge that followed the start's capture", context_text));
  endtask

  task automatic wait_test_done(input string context_text);
    while (st_busy && cycle - start_capture < TEST_LIMIT)
      @(negedge core_clk);
    test_end = cycle;
    test_cycles = test_end - start_capture - 1;
    for (longint edge_number = start_capture + 1; edge_number < test_end; edge_number++)
      if (!busy_after(edge_number)) begin
        fail($sformatf("%s: st_busy low after edge %0d of the test", context_text, edge_number - start_capture));
        break;
      end
    if (test_cycles < OPERATION_CYCLES || test_cycles >= TEST_LIMIT)
      fail($sformatf("%s: st_busy high for %0d cycles, expected at least %0d and under %0d",
                     context_text, test_cycles, OPERATION_CYCLES, TEST_LIMIT));
    $display("%s: st_busy high for %0d cycles", context_text, test_cycles);
  endtask

  // Fail bits, finished (bit 21) and the zeros above it. The first failure is valid only with
  // a fail bit set, so it is not judged.
  localparam logic [31:0] RESULT_MASK = 32'hFFE0_000F;
  localparam logic [31:0] RESULT_FINISHED = 32'h0020_0000;

  // Runs
  task automatic run_start();
    int nonzero;
    longint first_cycles;

    // Coefficients and the view before any test
    config_write(WORD_COEF_INIT0, COEFFICIENT);
    send_samples(1, 1'b1);
    wait_edges(4);
    if (st_coef !== COEFFICIENT)
      fail($sformatf("st_coef 0x%08h after the first sample, expected 0x%08h", st_coef, COEFFICIENT));
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, 32'hffff_ffff, "result view before any test");
    check_view(WORD_TEST_RESULT, 32'h0, COEFFICIENT, 32'hffff_ffff, "coefficient view before any test");

    // Words to overwrite
    send_samples(400, 1'b0);
    read_all(1'b0, nonzero, "readout of the samples");
    if (nonzero < 200)
      fail($sformatf("only %0d words held sums after 400 samples", nonzero));
    send_samples(400, 1'b0);

    // A test with a second key in the middle
    start_test("first test");
    while (cycle < start_capture + 5000)
      @(negedge core_clk);
    config_write(WORD_TEST_START, MBIST_KEY);
    $display("first test: key written again at edge %0d of the test", write_edge - start_capture);
    while (cycle < start_capture + 10000)
      @(negedge core_clk);
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, RESULT_MASK, "result view while the first test runs");
    check_view(WORD_TEST_RESULT, 32'h0, COEFFICIENT, 32'hffff_ffff, "coefficient view while the first test runs");
    wait_test_done("first test");
    first_cycles = test_cycles;
    check_view(WORD_TEST_RESULT, 32'h1, RESULT_FINISHED, RESULT_MASK, "result view after the first test");
    $display("result word 0x%08h", st_coef);
    check_view(WORD_TEST_RESULT, 32'h0, COEFFICIENT, 32'hffff_ffff, "coefficient view after the first test");
    read_all(1'b1, nonzero, "readout after the first test");

    // A test without
    send_samples(400, 1'b0);
    start_test("second test");
    wait_test_done("second test");
    if (test_cycles != first_cycles)
      fail($sformatf("test with a second key took %0d cycles, one without %0d", first_cycles, test_cycles));
    check_view(WORD_TEST_RESULT, 32'h1, RESULT_FINISHED, RESULT_MASK, "result view after the second test");
    read_all(1'b1, nonzero, "readout after the second test");

    // Samples after a test must reach the maps, so the test must have handed the SRAMs back
    send_samples(400, 1'b0);
    read_all(1'b0, nonzero, "readout of the samples after the second test");
    if (nonzero < 200)
      fail($sformatf("only %0d words held sums after 400 samples that followed the second test", nonzero));

    // A reset returns the view to the coefficient, and the result word reads 0 again
    reset_partition();
    wait_sweep("sweep after the tests");
    config_write(WORD_COEF_INIT0, COEFFICIENT);
    send_samples(1, 1'b1);
    wait_edges(4);
    if (st_coef !== COEFFICIENT)
      fail($sformatf("st_coef 0x%08h after a reset that left the result view selected, expected the coefficient 0x%08h",
                     st_coef, COEFFICIENT));
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, 32'hffff_ffff, "result view after a reset");
  endtask

  task automatic run_ignored();
    logic [31:0] other_data [5];

    other_data = '{32'hffff_ffff, 32'h0000_0000, MBIST_KEY ^ 32'h1, MBIST_KEY ^ 32'h8000_0000, 32'h5354_4D42};

    // The key during the sweep
    reset_partition();
    wait_edges(100);
    if (!st_busy)
      fail("st_busy low 100 cycles into the clear sweep");
    config_write(WORD_TEST_START, MBIST_KEY);
    wait_sweep("sweep with the key written in it");
    wait_edges(300);
    for (longint edge_number = cycle - 300; edge_number <= cycle; edge_number++)
      if (busy_after(edge_number)) begin
        fail("st_busy high after the sweep in which the key was written");
        break;
      end
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, 32'hffff_ffff, "result view after the key in the sweep");

    // Word 6 with other data, the key with cfg_write low, and the key in other words
    foreach (other_data[index]) begin
      config_write(WORD_TEST_START, other_data[index]);
      wait_edges(30);
      if (st_busy)
        fail($sformatf("st_busy high after word 6 was written with 0x%08h", other_data[index]));
    end
    @(negedge core_clk);
    cfg_addr_drive = WORD_TEST_START;
    cfg_wdata_drive = MBIST_KEY;
    wait_edges(50);
    if (st_busy)
      fail("st_busy high with the key on the bus and cfg_write low");
    for (int word = 0; word <= 5; word++) begin
      config_write(3'(word), MBIST_KEY);
      wait_edges(20);
      if (st_busy)
        fail($sformatf("st_busy high after the key was written to word %0d", word));
    end
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, 32'hffff_ffff, "result view after the ignored writes");

    // The key itself starts a test, which a reset stops
    start_test("test stopped by a reset");
    wait_edges(200);
    reset_partition();
    wait_sweep("sweep after a reset in the test");
    check_view(WORD_TEST_RESULT, 32'h1, 32'd0, 32'hffff_ffff, "result view after a reset in the test");
    wait_edges(100);
    if (st_busy)
      fail("st_busy high after the sweep that followed a reset in the test");
  endtask

  task automatic run_power();
    wait_edges(20);
    start_test("power");
    wait_test_done("power");
    $display("FIGURE test_start_ns %0.1f", edge_time[int'(start_capture % HISTORY)]);
    $display("FIGURE test_end_ns %0.1f", edge_time[int'(test_end % HISTORY)]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "start": watchdog_cycles = 110000;
      "ignored": watchdog_cycles = 20000;
      "power": watchdog_cycles = 60000;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    $display("run %s", test_name);
    #1;
    reset_partition();
    wait_sweep("sweep after power-up");
    case (test_name)
      "start": run_start();
      "ignored": run_ignored();
      "power": run_power();
      default: ;
    endcase
    finish_run();
  end

endmodule
