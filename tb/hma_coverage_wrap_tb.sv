// Coverage wrap of hma_top, with the coverage banks started near 2^32 through the SRAM model
`timescale 1ns/1ps
module hma_coverage_wrap_tb;

  import hma_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 9.7087;
  localparam real PT_PERIOD_NS = 8.0;
  localparam real DRIVE_DELAY_NS = 0.5;

  // A full-weight sample adds 256, so this word holds 2^24 - 2 of them and the second
  // sample after it is the 2^24th, which wraps the word to 0 and sets the flag
  localparam logic [31:0] NEAR_WRAP = 32'hffff_fe00;
  localparam logic [31:0] FULL_WEIGHT = 32'd256;

  // Clocks: lite_clk rises on every second core_clk rising edge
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
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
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
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .pt_in          (192'd0),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // Failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // One full-weight sample for each coverage bank, at the four centre pixels. The positions come
  // from the reference model's footprint, which gives fx = fy = 0 for each.
  localparam logic [15:0] TARGET_RADIUS [4] = '{16'd1455, 16'd1364, 16'd1371, 16'd1273};
  localparam logic [15:0] TARGET_ANGLE [4] = '{16'd8148, 16'd23862, 16'd58006, 16'd40934};
  localparam int TARGET_X [4] = '{32, 31, 32, 31};
  localparam int TARGET_Y [4] = '{32, 32, 31, 31};

  function automatic logic [9:0] target_address(input int bank);
    return 10'(((TARGET_Y[bank] >> 1) << 5) | (TARGET_X[bank] >> 1));
  endfunction

  // The FUNCTIONAL view of the macro keeps its words in this array. The write lands between
  // clock edges and while no operation is in any bank, so the next read of the word sees it.
  task automatic preload(input int bank, input logic [31:0] value);
    logic [9:0] address;

    address = target_address(bank);
    @(negedge core_clk);
    case (bank)
      0: dut.u_coverage.g_bank[0].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      1: dut.u_coverage.g_bank[1].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      2: dut.u_coverage.g_bank[2].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      default: dut.u_coverage.g_bank[3].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
    endcase
  endtask

  // Register port, inputs changed a little after the lite edge
  task automatic register_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge lite_clk);
    #(DRIVE_DELAY_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    fork
      begin
        do @(posedge lite_clk); while (!s_axil_awready);
        #(DRIVE_DELAY_NS) s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (!s_axil_wready);
        #(DRIVE_DELAY_NS) s_axil_wvalid = 1'b0;
      end
    join
    while (!s_axil_bvalid)
      @(posedge lite_clk);
    response = s_axil_bresp;
    @(posedge lite_clk);
    #(DRIVE_DELAY_NS) s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    #(DRIVE_DELAY_NS);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    #(DRIVE_DELAY_NS) s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      @(posedge lite_clk);
    data = s_axil_rdata;
    if (s_axil_rresp !== RESP_OKAY)
      fail($sformatf("read of 0x%02h answered %0d", address, s_axil_rresp));
    @(posedge lite_clk);
    #(DRIVE_DELAY_NS) s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;

    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h", context_text, data, address, expected));
  endtask

  // Samples accepted the given number of cycles apart, so that the word is hit again at
  // operation distance 1 (forwarded from the write register), 2 (from the register behind it)
  // or 3 and more (read from the memory)
  task automatic send_samples(input int bank, input int count, input int distance);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    smp_data = {64'h0123_4567_89ab_cdef, TARGET_ANGLE[bank], TARGET_RADIUS[bank]};
    for (int sample = 0; sample < count; sample++) begin
      smp_valid = 1'b1;
      do @(posedge core_clk); while (!smp_ready);
      #(DRIVE_DELAY_NS);
      if (distance > 1 || sample == count - 1) begin
        smp_valid = 1'b0;
        if (sample < count - 1) begin
          repeat (distance - 1)
            @(posedge core_clk);
          #(DRIVE_DELAY_NS);
        end
      end
    end
    repeat (40)
      @(posedge core_clk);
  endtask

  // Readout receiver, with m_axis_tready held high
  logic [67:0] received [BEATS_PER_MAP];
  int received_count = 0;

  always @(posedge core_clk)
    if (m_axis_tvalid) begin
      if (received_count < BEATS_PER_MAP)
        received[received_count] = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      else
        fail($sformatf("beat outside a readout: tuser %0d tdata 0x%016h", m_axis_tuser, m_axis_tdata));
      received_count++;
    end

  // A coverage readout (no channel enabled, so map 0 alone): every word 0 but the target
  task automatic check_readout(input int bank, input logic [31:0] expected_word, input string context_text);
    logic [1:0] response;
    int target_beat;
    int mismatches;
    int cycles;
    logic [67:0] expected;

    target_beat = BEATS_PER_ROW * TARGET_Y[bank] + TARGET_X[bank] / 2;
    received_count = 0;
    register_write(ADDR_CMD, 32'd1, response);
    if (response !== RESP_OKAY)
      fail($sformatf("%s: readout command answered %0d", context_text, response));
    cycles = 0;
    while (received_count < BEATS_PER_MAP && cycles < 4 * BEATS_PER_MAP) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (20)
      @(posedge core_clk);
    if (received_count != BEATS_PER_MAP)
      fail($sformatf("%s: %0d beats received, expected %0d", context_text, received_count, BEATS_PER_MAP));
    if (!smp_ready)
      fail($sformatf("%s: smp_ready still low after the readout", context_text));

    mismatches = 0;
    for (int beat = 0; beat < BEATS_PER_MAP && beat < received_count; beat++) begin
      expected = {beat == BEATS_PER_MAP - 1, 3'd0, 64'd0};
      if (beat == target_beat)
        expected[63:0] = TARGET_X[bank] % 2 == 1 ? {expected_word, 32'd0} : {32'd0, expected_word};
      if (received[beat] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: beat %0d tlast %0d tuser %0d tdata 0x%016h, expected tlast %0d tuser 0 tdata 0x%016h",
                         context_text, beat, received[beat][67], received[beat][66:64], received[beat][63:0],
                         expected[67], expected[63:0]));
      end
    end
  endtask

  // One wafer: the target word starts at NEAR_WRAP and takes count full-weight samples
  task automatic wrap_wafer(input int bank, input int count);
    logic [31:0] word;
    logic [31:0] flag;
    string where;

    where = $sformatf("coverage bank %0d, pixel (%0d, %0d), %0d samples after 0x%08h", bank,
                      TARGET_X[bank], TARGET_Y[bank], count, NEAR_WRAP);
    word = NEAR_WRAP + FULL_WEIGHT * 32'(count);
    flag = count >= 2 ? 32'h1 : 32'h0;

    preload(bank, NEAR_WRAP);
    send_samples(bank, count, bank + 1);
    expect_register(ADDR_SAMPLE_COUNT, 32'(count), where);
    expect_register(ADDR_OVERFLOW, flag, where);
    check_readout(bank, word, where);
    expect_register(ADDR_OVERFLOW, flag, {where, ", after the readout"});
  endtask

  initial begin
    logic [1:0] response;

    // Reset, the clear sweep, and no channel enabled
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    wait (smp_ready === 1'b1);
    register_write(ADDR_CTRL, 32'd0, response);
    if (response !== RESP_OKAY)
      fail("CTRL write answered SLVERR");

    // Per bank: the last sample that fits, the wrap, and one sample past it. The first wafer of
    // banks 1 to 3 opens after a wafer that left the flag set, so it also shows the flag cleared.
    for (int bank = 0; bank < 4; bank++)
      for (int count = 1; count <= 3; count++)
        wrap_wafer(bank, count);

    // The next wafer clears the flag with its first sample, and a word left at 0 by the
    // readout takes the plain sum again
    send_samples(1, 1, 1);
    expect_register(ADDR_OVERFLOW, 32'h0, "first sample of the wafer after a wrap");
    check_readout(1, FULL_WEIGHT, "first sample of the wafer after a wrap");

    if (failures == 0) begin
      $display("coverage wrap PASS");
    end else begin
      $display("coverage wrap FAIL: %s (%0d errors)", first_failure, failures);
      $error("coverage wrap");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("coverage wrap FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
