// Memory test of hma_top against faults written into the SRAM models' arrays
module hma_mbist_faults_tb;

  import hma_tb_pkg::*;

  localparam logic [7:0] ADDR_MBIST_CMD = 8'h1C;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h20;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h24;
  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h28;
  localparam logic [31:0] MBIST_KEY = 32'h4D42_5354;

  localparam int SRAMS = 20;
  localparam int WORDS = 1024;
  localparam int OPERATION_CYCLES = 40960;
  localparam int TEST_LIMIT = 100000;
  localparam int SWEEP_LIMIT = 1040;
  localparam real DRIVE_DELAY_NS = 0.5;

  real core_period_ns = 8.6956;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;

  // Ports
  logic smp_ready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;
  logic awvalid_drive = 1'b0;
  wire s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] awaddr_drive = '0;
  wire [7:0] s_axil_awaddr;
  logic wvalid_drive = 1'b0;
  wire s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] wdata_drive = '0;
  wire [31:0] s_axil_wdata;
  logic [3:0] wstrb_drive = '0;
  wire [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic bready_drive = 1'b0;
  wire s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic arvalid_drive = 1'b0;
  wire s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] araddr_drive = '0;
  wire [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic rready_drive = 1'b0;
  wire s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [191:0] pt_out;
  logic [21:0] scan_out;

  assign #DRIVE_DELAY_NS s_axil_awvalid = awvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_awaddr = awaddr_drive;
  assign #DRIVE_DELAY_NS s_axil_wvalid = wvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_wdata = wdata_drive;
  assign #DRIVE_DELAY_NS s_axil_wstrb = wstrb_drive;
  assign #DRIVE_DELAY_NS s_axil_bready = bready_drive;
  assign #DRIVE_DELAY_NS s_axil_arvalid = arvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_araddr = araddr_drive;
  assign #DRIVE_DELAY_NS s_axil_rready = rready_drive;

  logic test_mode_drive = 1'b0;
  wire test_mode;
  logic scan_en_drive = 1'b0;
  wire scan_en;

  assign #DRIVE_DELAY_NS test_mode = test_mode_drive;
  assign #DRIVE_DELAY_NS scan_en = scan_en_drive;

  hma_top dut (
    .core_clk       (core_clk),
    .lite_clk       (lite_clk),
    .pt_clk         (1'b0),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .pt_rst_n       (1'b0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       (96'd0),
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
    .s_axil_wstrb   (s_axil_wstrb),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Failures
  string test_name = "cells";
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 30)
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
    wait (error_count >= 30);
    finish_run();
  end

  longint core_cycle = 0;
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  always @(posedge core_clk)
    if (m_axis_tvalid)
      fail("m_axis_tvalid high, and no readout was commanded");

  // Register port master, one process for every access
  localparam int LITE_TIMEOUT = 600;

  bit access_request = 1'b0;
  bit access_is_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_read_data = '0;
  logic [1:0] access_response = '0;
  bit access_completed = 1'b0;
  longint write_cycle = 0;

  task automatic serve_write();
    int cycles;
    bit address_done;
    bit data_done;

    @(posedge lite_clk);
    awvalid_drive = 1'b1;
    awaddr_drive = access_address;
    wvalid_drive = 1'b1;
    wdata_drive = access_data;
    wstrb_drive = 4'hf;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        awvalid_drive = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        wvalid_drive = 1'b0;
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted within %0d lite cycles", access_address, LITE_TIMEOUT));
        return;
      end
    end
    write_cycle = core_cycle;
    bready_drive = 1'b1;
    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("no write response for 0x%02h within %0d lite cycles", access_address, LITE_TIMEOUT));
        bready_drive = 1'b0;
        return;
      end
    end while (!(s_axil_bvalid && s_axil_bready));
    access_response = s_axil_bresp;
    access_completed = 1'b1;
    bready_drive = 1'b0;
  endtask

  task automatic serve_read();
    int cycles;

    @(posedge lite_clk);
    arvalid_drive = 1'b1;
    araddr_drive = access_address;
    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted within %0d lite cycles", access_address, LITE_TIMEOUT));
        arvalid_drive = 1'b0;
        return;
      end
    end while (!s_axil_arready);
    arvalid_drive = 1'b0;
    rready_drive = 1'b1;
    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("no read data for 0x%02h within %0d lite cycles", access_address, LITE_TIMEOUT));
        rready_drive = 1'b0;
        return;
      end
    end while (!(s_axil_rvalid && s_axil_rready));
    access_read_data = s_axil_rdata;
    access_response = s_axil_rresp;
    access_completed = 1'b1;
    rready_drive = 1'b0;
  endtask

  initial forever begin
    wait (access_request);
    access_completed = 1'b0;
    access_response = 2'bxx;
    access_read_data = 'x;
    if (access_is_write)
      serve_write();
    else
      serve_read();
    access_request = 1'b0;
  end

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string context_text);
    access_is_write = 1'b1;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    if (!access_completed || access_response !== expected)
      fail($sformatf("%s: write 0x%08h to 0x%02h answered %0d, expected %0d",
                     context_text, data, address, access_response, expected));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected_data,
                             input string context_text);
    access_is_write = 1'b0;
    access_address = address;
    access_request = 1'b1;
    wait (!access_request);
    if (!access_completed || access_response !== RESP_OKAY)
      fail($sformatf("%s: read of 0x%02h answered %0d", context_text, address, access_response));
    else if (access_read_data !== expected_data)
      fail($sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h",
                     context_text, access_read_data, address, expected_data));
  endtask

  task automatic check_results(input logic [31:0] status, input logic [31:0] fail_map,
                               input logic [31:0] first, input string context_text);
    expect_read(ADDR_MBIST_STATUS, status, {context_text, ", MBIST_STATUS"});
    expect_read(ADDR_MBIST_FAIL, fail_map, {context_text, ", MBIST_FAIL"});
    expect_read(ADDR_MBIST_FIRST, first, {context_text, ", MBIST_FIRST"});
  endtask

  // Faults
  localparam logic [3:0] FAULT_STUCK = 4'd1;
  localparam logic [3:0] FAULT_TRANSITION = 4'd2;
  localparam logic [3:0] FAULT_DECODER = 4'd3;
  localparam logic [3:0] FAULT_WORD_COUPLING = 4'd4;
  localparam logic [3:0] FAULT_BIT_COUPLING = 4'd5;
  localparam logic [3:0] FAULT_READ_A = 4'd6;
  localparam logic [3:0] FAULT_READ_B = 4'd7;

  // Meaning of the fields, by kind
  //   stuck        word_a bit_a holds value
  //   transition   word_a bit_a never changes to value
  //   decoder      word_a and word_b are one word: a write to either writes both
  //   word coupling  bit_a of word_a rising sets bit_b of word_b to value
  //   bit coupling   while bit_a of word_a holds value, bit_b of word_a holds it too
  //   read A or B  bit_a of the port's read data holds value
  typedef struct packed {
    logic [3:0] kind;
    logic [4:0] sram;
    logic [9:0] word_a;
    logic [4:0] bit_a;
    logic [9:0] word_b;
    logic [4:0] bit_b;
    logic       value;
  } fault_t;

  localparam int MAX_FAULTS = 6;

  fault_t faults [MAX_FAULTS];
  int fault_count = 0;

  // The one definition of each fault, used by the sites that act on the models and by the
  // reference below. old_a is word_a before the write to address.
  function automatic void fault_after_write(input fault_t fault, input logic [9:0] address,
                                            input logic [31:0] old_a, inout logic [31:0] word_a,
                                            inout logic [31:0] word_b);
    case (fault.kind)
      FAULT_TRANSITION:
        if (address == fault.word_a && old_a[fault.bit_a] == !fault.value && word_a[fault.bit_a] == fault.value)
          word_a[fault.bit_a] = !fault.value;
      FAULT_DECODER:
        if (address == fault.word_a)
          word_b = word_a;
        else if (address == fault.word_b)
          word_a = word_b;
      FAULT_WORD_COUPLING:
        if (address == fault.word_a && !old_a[fault.bit_a] && word_a[fault.bit_a])
          word_b[fault.bit_b] = fault.value;
      default: ;
    endcase
  endfunction

  function automatic void fault_state(input fault_t fault, inout logic [31:0] word_a);
    case (fault.kind)
      FAULT_STUCK:
        word_a[fault.bit_a] = fault.value;
      FAULT_BIT_COUPLING:
        if (word_a[fault.bit_a] == fault.value)
          word_a[fault.bit_b] = fault.value;
      default: ;
    endcase
  endfunction

  // Sites. At each falling edge a site applies its faults to the writes of the last rising
  // edge, holds stuck bits, and notes from the macro's selected pins the writes of the next.
  logic [31:0] snapshot [SRAMS][WORDS];
  bit snapshot_pending = 1'b0;

  // Pin checks of every macro, for the shift run
  bit enables_low = 1'b0;
  bit bist_enables_low = 1'b0;
  bit count_bist_enables = 1'b0;
  int bist_enable_edges = 0;
  string pin_phase = "";

`define HMA_FAULT_SITE(NUMBER, CORE) \
  bit pending_a_write = 1'b0; \
  bit pending_b_write = 1'b0; \
  logic [9:0] pending_a_address = '0; \
  logic [9:0] pending_b_address = '0; \
  logic [31:0] pending_old [MAX_FAULTS]; \
  always @(negedge core_clk) begin \
    for (int index = 0; index < fault_count; index++) begin \
      if (faults[index].sram == 5'(NUMBER)) begin \
        logic [31:0] word_a; \
        logic [31:0] word_b; \
        word_a = CORE.mem_arr[faults[index].word_a]; \
        word_b = CORE.mem_arr[faults[index].word_b]; \
        if (pending_a_write) \
          fault_after_write(faults[index], pending_a_address, pending_old[index], word_a, word_b); \
        if (pending_b_write) \
          fault_after_write(faults[index], pending_b_address, pending_old[index], word_a, word_b); \
        fault_state(faults[index], word_a); \
        CORE.mem_arr[faults[index].word_b] = word_b; \
        CORE.mem_arr[faults[index].word_a] = word_a; \
        if (faults[index].kind == FAULT_READ_A) \
          CORE.dr_a_r[faults[index].bit_a] = faults[index].value; \
        if (faults[index].kind == FAULT_READ_B) \
          CORE.dr_b_r[faults[index].bit_a] = faults[index].value; \
      end \
    end \
    pending_a_write = CORE.A_MEN_MUX === 1'b1 && CORE.A_WEN_MUX === 1'b1; \
    pending_b_write = CORE.B_MEN_MUX === 1'b1 && CORE.B_WEN_MUX === 1'b1; \
    pending_a_address = CORE.A_ADDR_MUX; \
    pending_b_address = CORE.B_ADDR_MUX; \
    for (int index = 0; index < fault_count; index++) \
      pending_old[index] = CORE.mem_arr[faults[index].word_a]; \
    if (snapshot_pending) \
      for (int word = 0; word < WORDS; word++) \
        snapshot[NUMBER][word] = CORE.mem_arr[word]; \
  end \
  always @(posedge core_clk) begin \
    if (enables_low && {CORE.A_MEN, CORE.B_MEN, CORE.A_BIST_MEN, CORE.B_BIST_MEN} !== 4'b0000) \
      fail($sformatf("SRAM %0d: memory enables A_MEN B_MEN A_BIST_MEN B_BIST_MEN %b while %s", NUMBER, \
                     {CORE.A_MEN, CORE.B_MEN, CORE.A_BIST_MEN, CORE.B_BIST_MEN}, pin_phase)); \
    if (bist_enables_low && {CORE.A_BIST_EN, CORE.B_BIST_EN} !== 2'b00) \
      fail($sformatf("SRAM %0d: A_BIST_EN B_BIST_EN %b while %s", NUMBER, {CORE.A_BIST_EN, CORE.B_BIST_EN}, pin_phase)); \
    if (count_bist_enables && {CORE.A_BIST_EN, CORE.B_BIST_EN} !== 2'b00) \
      bist_enable_edges++; \
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_coverage_site
    `HMA_FAULT_SITE(bank, dut.u_coverage.g_bank[bank].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_chan0_site
    `HMA_FAULT_SITE(4 + bank, dut.u_chan0.g_bank[bank].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_chan1_site
    `HMA_FAULT_SITE(8 + bank, dut.u_chan1.g_bank[bank].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_chan2_site
    `HMA_FAULT_SITE(12 + bank, dut.u_chan2.g_bank[bank].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_chan3_site
    `HMA_FAULT_SITE(16 + bank, dut.u_chan3.g_bank[bank].u_bank.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end

`undef HMA_FAULT_SITE

  // Reference of the test on one SRAM: March C- in four passes, checkerboard then solid, each
  // written through port B and read through port A, then the other way round
  function automatic logic [31:0] background_word(input bit solid, input bit one, input logic [9:0] address);
    logic [31:0] zero;

    zero = solid ? 32'h0000_0000 : (address[0] ? 32'hAAAA_AAAA : 32'h5555_5555);
    return one ? ~zero : zero;
  endfunction

  typedef struct packed {
    logic       failed;
    logic [1:0] pass;
    logic [2:0] element;
    logic [9:0] address;
  } failure_t;

  logic [31:0] memory [WORDS];

  function automatic failure_t reference_test(input int sram);
    failure_t first;

    for (int word = 0; word < WORDS; word++)
      memory[word] = snapshot[sram][word];
    first = '0;
    for (int pass = 0; pass < 4; pass++) begin
      bit solid;
      bit read_port;

      solid = pass[1];
      read_port = pass[0];
      for (int element = 0; element < 6; element++) begin
        bit down;
        bit reads;
        bit writes;
        bit read_one;
        bit write_one;

        down = element == 3 || element == 4;
        reads = element != 0;
        writes = element != 5;
        read_one = element == 2 || element == 4;
        write_one = element == 1 || element == 3;
        for (int step = 0; step < WORDS; step++) begin
          logic [9:0] address;

          address = down ? 10'(WORDS - 1 - step) : 10'(step);
          if (reads) begin
            logic [31:0] word;

            word = memory[address];
            for (int index = 0; index < fault_count; index++)
              if (faults[index].sram == 5'(sram)
                  && ((faults[index].kind == FAULT_READ_A && !read_port) || (faults[index].kind == FAULT_READ_B && read_port)))
                word[faults[index].bit_a] = faults[index].value;
            if (word != background_word(solid, read_one, address) && !first.failed)
              first = '{1'b1, 2'(pass), 3'(element), address};
          end
          if (writes) begin
            logic [31:0] old_words [MAX_FAULTS];

            for (int index = 0; index < fault_count; index++)
              old_words[index] = memory[faults[index].word_a];
            memory[address] = background_word(solid, write_one, address);
            for (int index = 0; index < fault_count; index++)
              if (faults[index].sram == 5'(sram)) begin
                logic [31:0] word_a;
                logic [31:0] word_b;

                word_a = memory[faults[index].word_a];
                word_b = memory[faults[index].word_b];
                fault_after_write(faults[index], address, old_words[index], word_a, word_b);
                fault_state(faults[index], word_a);
                memory[faults[index].word_b] = word_b;
                memory[faults[index].word_a] = word_a;
              end
          end
        end
      end
    end
    return first;
  endfunction

  // Test order: pass, element, then the address in the element's direction
  function automatic logic [14:0] order_key(input failure_t failure);
    bit down;

    down = failure.element == 3'd3 || failure.element == 3'd4;
    return {failure.pass, failure.element, down ? ~failure.address : failure.address};
  endfunction

  function automatic logic [31:0] first_word(input int sram, input failure_t failure);
    if (!failure.failed)
      return 32'd0;
    return {1'b1, 2'b00, 5'(sram), 3'b000, failure.pass[0], failure.pass[1], failure.element, 6'd0, failure.address};
  endfunction

  function automatic string fault_text(input fault_t fault);
    case (fault.kind)
      FAULT_STUCK:
        return $sformatf("SRAM %0d word %0d bit %0d stuck at %0d", fault.sram, fault.word_a, fault.bit_a, fault.value);
      FAULT_TRANSITION:
        return $sformatf("SRAM %0d word %0d bit %0d never changes to %0d", fault.sram, fault.word_a, fault.bit_a, fault.value);
      FAULT_DECODER:
        return $sformatf("SRAM %0d words %0d and %0d joined by the address decoder", fault.sram, fault.word_a, fault.word_b);
      FAULT_WORD_COUPLING:
        return $sformatf("SRAM %0d word %0d bit %0d rising sets word %0d bit %0d to %0d",
                         fault.sram, fault.word_a, fault.bit_a, fault.word_b, fault.bit_b, fault.value);
      FAULT_BIT_COUPLING:
        return $sformatf("SRAM %0d word %0d bit %0d at %0d forces bit %0d to %0d",
                         fault.sram, fault.word_a, fault.bit_a, fault.value, fault.bit_b, fault.value);
      FAULT_READ_A:
        return $sformatf("SRAM %0d port A read data bit %0d stuck at %0d", fault.sram, fault.bit_a, fault.value);
      FAULT_READ_B:
        return $sformatf("SRAM %0d port B read data bit %0d stuck at %0d", fault.sram, fault.bit_a, fault.value);
      default:
        return "no fault";
    endcase
  endfunction

  function automatic void add_fault(input logic [3:0] kind, input int sram, input int word_a, input int bit_a,
                                    input int word_b, input int bit_b, input bit value);
    if (fault_count == MAX_FAULTS) begin
      fail("too many faults in one case");
      return;
    end
    faults[fault_count] = '{kind, 5'(sram), 10'(word_a), 5'(bit_a), 10'(word_b), 5'(bit_b), value};
    fault_count++;
  endfunction

  // Expected results of the faults now in place, from the reference and the start words. One
  // process works them out, so that the reference is not copied into every case.
  logic [31:0] expected_status;
  logic [31:0] expected_fail;
  logic [31:0] expected_first;
  string reference_case = "";
  bit reference_request = 1'b0;

  initial forever begin
    wait (reference_request);
    expect_from_reference(reference_case);
    reference_request = 1'b0;
  end

  task automatic run_reference(input string case_name);
    reference_case = case_name;
    reference_request = 1'b1;
    wait (!reference_request);
  endtask

  function automatic void expect_from_reference(input string case_name);
    logic [14:0] best_key;
    bit any;

    expected_fail = '0;
    expected_first = '0;
    any = 1'b0;
    best_key = '1;
    for (int sram = 0; sram < SRAMS; sram++) begin
      bit faulty;
      failure_t failure;

      faulty = 1'b0;
      for (int index = 0; index < fault_count; index++)
        faulty |= faults[index].sram == 5'(sram);
      if (!faulty)
        continue;
      failure = reference_test(sram);
      if (failure.failed) begin
        expected_fail[sram] = 1'b1;
        if (!any || order_key(failure) < best_key) begin
          best_key = order_key(failure);
          expected_first = first_word(sram, failure);
        end
        any = 1'b1;
        $display("%s: SRAM %0d first fails in pass %0d element %0d at word %0d, read through port %s",
                 case_name, sram, failure.pass, failure.element, failure.address, failure.pass[0] ? "B" : "A");
      end else begin
        $display("%s: SRAM %0d: missed by the algorithm, no read differs", case_name, sram);
      end
    end
    expected_status = any ? 32'h6 : 32'h2;
  endfunction

  // Cases
  longint start_edge = 0;

  task automatic run_fault_case(input string case_name);
    longint cycles;

    for (int index = 0; index < fault_count; index++)
      $display("%s: %s", case_name, fault_text(faults[index]));
    repeat (4)
      @(negedge core_clk);
    snapshot_pending = 1'b1;
    @(negedge core_clk);
    snapshot_pending = 1'b0;
    run_reference(case_name);
    $display("%s: expected MBIST_STATUS 0x%08h MBIST_FAIL 0x%08h MBIST_FIRST 0x%08h",
             case_name, expected_status, expected_fail, expected_first);

    expect_write(ADDR_MBIST_CMD, MBIST_KEY, RESP_OKAY, {case_name, ", start"});
    start_edge = write_cycle;
    check_results(32'h1, 32'd0, 32'd0, {case_name, ", running"});
    cycles = 0;
    while (!smp_ready) begin
      @(posedge core_clk);
      if (++cycles > TEST_LIMIT) begin
        fail($sformatf("%s: test still running after %0d cycles", case_name, TEST_LIMIT));
        break;
      end
    end
    check_results(expected_status, expected_fail, expected_first, case_name);
    fault_count = 0;
  endtask

  // The specification's example, on the reference alone
  task automatic check_reference();
    for (int sram = 0; sram < SRAMS; sram++)
      for (int word = 0; word < WORDS; word++)
        snapshot[sram][word] = '0;
    add_fault(FAULT_STUCK, 10, 5, 0, 5, 0, 1'b1);
    run_reference("reference");
    if (expected_status != 32'h6 || expected_fail != 32'h400 || expected_first != 32'h8A01_0005)
      fail($sformatf("reference gives 0x%08h 0x%08h 0x%08h for the specification's example, which gives 0x00000006 0x00000400 0x8a010005",
                     expected_status, expected_fail, expected_first));
    fault_count = 0;
  endtask

  // A test cut by a core reset, shift entered and left in the reset, and a clean test after.
  // Every memory enable must stay low in shift and in the reset that follows it, and BIST_EN
  // low in shift.
  task automatic run_shift();
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, RESP_OKAY, "test cut by the reset");
    while (core_cycle < write_cycle + 2000)
      @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    test_mode_drive = 1'b1;
    scan_en_drive = 1'b1;
    repeat (2)
      @(posedge core_clk);
    pin_phase = "in shift";
    enables_low = 1'b1;
    bist_enables_low = 1'b1;
    repeat (300)
      @(posedge core_clk);
    scan_en_drive = 1'b0;
    test_mode_drive = 1'b0;
    @(posedge core_clk);
    bist_enables_low = 1'b0;
    count_bist_enables = 1'b1;
    pin_phase = "the core reset is held after shift";
    repeat (CORE_RESET_CYCLES + 2)
      @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    @(posedge core_clk);
    enables_low = 1'b0;
    count_bist_enables = 1'b0;
    $display("BIST_EN high at %0d macro edges after test_mode fell", bist_enable_edges);
    repeat (SWEEP_LIMIT + 8)
      @(posedge core_clk);
    if (!smp_ready)
      fail("smp_ready low after the clear sweep that followed shift");
    check_results(32'd0, 32'd0, 32'd0, "after shift");
    run_fault_case("clean test after shift");
  endtask

  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (SWEEP_LIMIT + 8)
      @(posedge core_clk);
    if (!smp_ready)
      fail("smp_ready low after the clear sweep");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    check_reference();
    power_up();
    check_results(32'd0, 32'd0, 32'd0, "before any test");
    case (test_name)
      "cells": begin
        add_fault(FAULT_STUCK, 1, 700, 17, 700, 17, 1'b0);
        run_fault_case("stuck-at 0");
        add_fault(FAULT_STUCK, 10, 5, 0, 5, 0, 1'b1);
        run_fault_case("stuck-at 1");
        add_fault(FAULT_TRANSITION, 4, 1023, 31, 1023, 31, 1'b1);
        run_fault_case("rising transition");
      end
      "decoder": begin
        add_fault(FAULT_TRANSITION, 19, 512, 8, 512, 8, 1'b0);
        run_fault_case("falling transition");
        add_fault(FAULT_DECODER, 3, 64, 0, 65, 0, 1'b0);
        run_fault_case("decoder, neighbouring words");
        add_fault(FAULT_DECODER, 13, 100, 0, 356, 0, 1'b0);
        run_fault_case("decoder, distant words");
      end
      "coupling": begin
        add_fault(FAULT_WORD_COUPLING, 14, 800, 3, 200, 3, 1'b0);
        run_fault_case("coupling, higher word on lower");
        add_fault(FAULT_WORD_COUPLING, 8, 97, 2, 1000, 2, 1'b1);
        run_fault_case("coupling, lower word on higher");
        add_fault(FAULT_BIT_COUPLING, 7, 333, 12, 333, 13, 1'b0);
        run_fault_case("coupling, neighbouring bits");
      end
      "ports": begin
        add_fault(FAULT_READ_A, 16, 0, 9, 0, 9, 1'b1);
        run_fault_case("port A read data");
        add_fault(FAULT_READ_B, 2, 0, 22, 0, 22, 1'b0);
        run_fault_case("port B read data");
        add_fault(FAULT_BIT_COUPLING, 9, 42, 4, 42, 6, 1'b0);
        run_fault_case("coupling, bits two apart");
      end
      "merge": begin
        add_fault(FAULT_STUCK, 11, 5, 0, 5, 0, 1'b1);
        add_fault(FAULT_STUCK, 10, 5, 0, 5, 0, 1'b1);
        add_fault(FAULT_STUCK, 14, 5, 0, 5, 0, 1'b1);
        add_fault(FAULT_STUCK, 19, 5, 0, 5, 0, 1'b1);
        add_fault(FAULT_READ_B, 0, 0, 22, 0, 22, 1'b0);
        run_fault_case("tie on one word");
        add_fault(FAULT_WORD_COUPLING, 1, 150, 3, 100, 3, 1'b1);
        add_fault(FAULT_WORD_COUPLING, 12, 950, 3, 900, 3, 1'b1);
        add_fault(FAULT_WORD_COUPLING, 18, 97, 2, 1000, 2, 1'b1);
        run_fault_case("order in a falling element");
      end
      "shift":
        run_shift();
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
