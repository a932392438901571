// Memory test testbench of hma_top, at the ports only
module hma_mbist_tb;

  import hma_tb_pkg::*;

  // Memory test registers
  localparam logic [7:0] ADDR_ID = 8'h18;
  localparam logic [7:0] ADDR_MBIST_CMD = 8'h1C;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h20;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h24;
  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h28;
  localparam logic [7:0] OFFSET_COEF_CUR0 = 8'h18;

  localparam logic [31:0] MBIST_KEY = 32'h4D42_5354;
  localparam logic [31:0] ID_VALUE = 32'h484D_0202;
  localparam logic [31:0] MBIST_RUNNING = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] STATUS_IN_TEST = 32'h8;

  // Test length: four passes of 10,240 operation cycles, and the limit
  localparam int OPERATION_CYCLES = 40960;
  localparam int TEST_LIMIT = 100000;
  localparam int SWEEP_LIMIT = 1040;

  // Clocks
  localparam real PT_PERIOD_NS = 8.0;
  localparam real PT_FIRST_EDGE_NS = 3.3;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real DRIVE_DELAY_NS = 0.5;

  real core_period_ns = 8.6956;
  bit shift_clocks = 1'b0;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  // Ports
  logic smp_valid_drive = 1'b0;
  wire smp_valid;
  logic smp_ready;
  logic [95:0] smp_data_drive = '0;
  wire [95:0] smp_data;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready_drive = 1'b1;
  wire m_axis_tready;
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
  logic scan_en_drive = 1'b0;
  wire scan_en;
  logic test_mode_drive = 1'b0;
  wire test_mode;
  logic [21:0] scan_in_drive = '0;
  wire [21:0] scan_in;
  logic [21:0] scan_out;

  assign #DRIVE_DELAY_NS smp_valid = smp_valid_drive;
  assign #DRIVE_DELAY_NS smp_data = smp_data_drive;
  assign #DRIVE_DELAY_NS m_axis_tready = m_axis_tready_drive;
  assign #DRIVE_DELAY_NS s_axil_awvalid = awvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_awaddr = awaddr_drive;
  assign #DRIVE_DELAY_NS s_axil_wvalid = wvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_wdata = wdata_drive;
  assign #DRIVE_DELAY_NS s_axil_wstrb = wstrb_drive;
  assign #DRIVE_DELAY_NS s_axil_bready = bready_drive;
  assign #DRIVE_DELAY_NS s_axil_arvalid = arvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_araddr = araddr_drive;
  assign #DRIVE_DELAY_NS s_axil_rready = rready_drive;
  assign #DRIVE_DELAY_NS scan_en = scan_en_drive;
  assign #DRIVE_DELAY_NS test_mode = test_mode_drive;
  assign #DRIVE_DELAY_NS scan_in = scan_in_drive;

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
    .m_axis_tready  (m_axis_tready),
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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core and lite clocks, lite rising on every second core rising edge. In shift all three
  // clocks run together at 50 ns.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      if (shift_clocks) begin
        core_clk = 1'b1;
        lite_clk = 1'b1;
        #(SHIFT_PERIOD_NS / 2.0);
        core_clk = 1'b0;
        lite_clk = 1'b0;
        #(SHIFT_PERIOD_NS / 2.0);
      end else begin
        #(core_period_ns / 2.0);
        core_clk = 1'b1;
        lite_clk = ~lite_clk;
        #(core_period_ns / 2.0);
        core_clk = 1'b0;
      end
    end
  end

  initial begin
    #(PT_FIRST_EDGE_NS);
    forever begin
      pt_clk = 1'b1;
      #((shift_clocks ? SHIFT_PERIOD_NS : PT_PERIOD_NS) / 2.0);
      pt_clk = 1'b0;
      #((shift_clocks ? SHIFT_PERIOD_NS : PT_PERIOD_NS) / 2.0);
    end
  end

  // Failures
  string test_name = "clean";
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

  // Cycle count and watchdog
  longint core_cycle = 0;
  longint watchdog_cycles = 400000;
  int core_reset_count = 0;
  int lite_reset_count = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  always @(negedge core_rst_n)
    core_reset_count++;

  always @(negedge lite_rst_n) begin
    lite_reset_count++;
    awvalid_drive = 1'b0;
    wvalid_drive = 1'b0;
    bready_drive = 1'b0;
    arvalid_drive = 1'b0;
    rready_drive = 1'b0;
  end

  // smp_ready at every core edge, and the samples taken
  localparam int HISTORY = 1 << 17;

  bit ready_history [HISTORY];
  realtime edge_time [HISTORY];
  bit ready_before = 1'b0;
  longint rise_cycle = 0;
  realtime rise_time = 0;
  longint accepted_samples = 0;
  longint accept_cycle = -1;
  bit one_shot = 1'b1;

  always @(posedge core_clk) begin
    ready_history[int'(core_cycle % HISTORY)] = smp_ready;
    edge_time[int'(core_cycle % HISTORY)] = $realtime;
    if (smp_ready && !ready_before) begin
      rise_cycle = core_cycle;
      rise_time = $realtime;
    end
    ready_before = smp_ready;
    if (smp_valid && smp_ready) begin
      accepted_samples++;
      accept_cycle = core_cycle;
      if (one_shot)
        smp_valid_drive = 1'b0;
    end
  end

  function automatic bit ready_at(input longint edge_number);
    return ready_history[int'(edge_number % HISTORY)];
  endfunction

  // First edge at or after a given one at which smp_ready was low
  function automatic longint first_low_edge(input longint from_edge);
    for (longint edge_number = from_edge; edge_number < core_cycle; edge_number++)
      if (!ready_at(edge_number))
        return edge_number;
    return -1;
  endfunction

  // Port rules. In test_mode the synchronized resets are held inactive, so the reset rules
  // wait until test_mode has been low for two edges.
  bit checks_on = 1'b0;
  bit shift_window = 1'b0;

  a_ready_in_reset: assert property (@(posedge core_clk) checks_on && !shift_window && !core_rst_n |-> !smp_ready)
    else fail("smp_ready high while core_rst_n is low");

  a_stream_in_reset: assert property (@(posedge core_clk) checks_on && !shift_window && !core_rst_n |-> !m_axis_tvalid)
    else fail("m_axis_tvalid high while core_rst_n is low");

  a_stream_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata)
                                          && $stable(m_axis_tuser) && $stable(m_axis_tlast))
    else fail("m_axis_tvalid dropped or its payload changed before m_axis_tready");

  a_write_response_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n || shift_clocks)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");

  a_read_data_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n || shift_clocks)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil_rvalid dropped or read data changed before s_axil_rready");

  // Clear sweep after each core reset
  int cycles_since_release = 0;
  bit sweep_pending = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n || test_mode) begin
      cycles_since_release <= 0;
      sweep_pending <= checks_on;
    end else if (sweep_pending) begin
      cycles_since_release <= cycles_since_release + 1;
      if (smp_ready) begin
        sweep_pending <= 1'b0;
        if (cycles_since_release < SWEEP_CYCLES)
          fail($sformatf("smp_ready rose %0d cycles after core reset, before the clear sweep could end",
                         cycles_since_release));
      end else if (cycles_since_release == SWEEP_LIMIT) begin
        fail($sformatf("smp_ready still low %0d core cycles after core_rst_n rose", SWEEP_LIMIT));
      end
    end
  end

  // Register port master
  localparam int LITE_TIMEOUT = 600;

  localparam int HOOK_NONE = 0;
  localparam int HOOK_SAMPLE = 1;
  localparam int HOOK_RESET = 2;

  // A hook acts at a fixed core edge counted from the write's handshake. It raises smp_valid
  // so that the sample is first seen at that edge, or asserts a core reset just after it.
  int hook_kind = HOOK_NONE;
  longint hook_offset = 0;
  real hook_delay_ns = 1.0;
  logic [95:0] hook_sample = '0;
  longint write_cycle = 0;

  // One process serves every access, so that the many call sites stay small
  bit access_request = 1'b0;
  bit access_is_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0] access_strobes = '0;
  logic [31:0] access_read_data = '0;
  logic [1:0] access_response = '0;
  bit access_completed = 1'b0;

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response, output bit completed);
    access_is_write = 1'b1;
    access_address = address;
    access_data = data;
    access_strobes = strobes;
    access_request = 1'b1;
    wait (!access_request);
    response = access_response;
    completed = access_completed;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit completed);
    access_is_write = 1'b0;
    access_address = address;
    access_request = 1'b1;
    wait (!access_request);
    data = access_read_data;
    response = access_response;
    completed = access_completed;
  endtask

  task automatic serve_write();
    int reset_mark;
    int cycles;
    bit address_done;
    bit data_done;

    reset_mark = lite_reset_count;
    @(posedge lite_clk);
    awvalid_drive = 1'b1;
    awaddr_drive = access_address;
    wvalid_drive = 1'b1;
    wdata_drive = access_data;
    wstrb_drive = access_strobes;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark)
        return;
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
        awvalid_drive = 1'b0;
        wvalid_drive = 1'b0;
        return;
      end
    end
    write_cycle = core_cycle;

    // Hook
    if (hook_kind != HOOK_NONE) begin
      longint target;
      int kind;

      kind = hook_kind;
      hook_kind = HOOK_NONE;
      target = write_cycle + hook_offset;
      if (kind == HOOK_SAMPLE) begin
        if (target - 1 < write_cycle)
          fail($sformatf("sample hook at edge %0d lies before the write's handshake", hook_offset));
        while (core_cycle < target - 1)
          @(posedge core_clk);
        smp_data_drive = hook_sample;
        smp_valid_drive = 1'b1;
      end else begin
        while (core_cycle < target)
          @(posedge core_clk);
        fork
          begin
            #(hook_delay_ns);
            pulse_core_reset();
          end
        join_none
      end
    end

    bready_drive = 1'b1;
    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark)
        return;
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
    int reset_mark;
    int cycles;

    reset_mark = lite_reset_count;
    @(posedge lite_clk);
    arvalid_drive = 1'b1;
    araddr_drive = access_address;
    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark)
        return;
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
      if (lite_reset_count != reset_mark)
        return;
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

  // Configuration seen through the register port
  logic [31:0] config_shadow [CONFIG_WORDS];

  function automatic void reset_shadow();
    for (int index = 0; index < CONFIG_WORDS; index++)
      config_shadow[index] = config_default(index);
  endfunction

  function automatic void shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index;

    index = config_index(address);
    if (index < 0)
      return;
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane])
        config_shadow[index][8 * lane +: 8] = data[8 * lane +: 8];
    if (index == 0)
      config_shadow[0] &= 32'hf;
  endfunction

  // Checked accesses
  function automatic void judge_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                     input logic [1:0] expected, input logic [1:0] response, input bit completed,
                                     input string context_text);
    if (!completed)
      fail($sformatf("%s: write to 0x%02h did not complete", context_text, address));
    else if (response !== expected)
      fail($sformatf("%s: write 0x%08h (strobes %4b) to 0x%02h answered %0d, expected %0d",
                     context_text, data, strobes, address, response, expected));
    if (completed && response === RESP_OKAY)
      shadow_write(address, data, strobes);
  endfunction

  function automatic void judge_read(input logic [7:0] address, input logic [31:0] expected_data,
                                     input logic [31:0] data, input logic [1:0] response, input bit completed,
                                     input string context_text);
    if (!completed)
      fail($sformatf("%s: read of 0x%02h did not complete", context_text, address));
    else if (response !== RESP_OKAY)
      fail($sformatf("%s: read of 0x%02h answered %0d", context_text, address, response));
    else if (data !== expected_data)
      fail($sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h", context_text, data, address, expected_data));
  endfunction

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected, input string context_text);
    logic [1:0] response;
    bit completed;

    lite_write(address, data, strobes, response, completed);
    judge_write(address, data, strobes, expected, response, completed, context_text);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected_data,
                             input string context_text);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    lite_read(address, data, response, completed);
    judge_read(address, expected_data, data, response, completed, context_text);
  endtask

  task automatic check_configuration(input string context_text);
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_read(config_address(index), config_shadow[index], context_text);
  endtask

  task automatic check_results(input logic [31:0] status, input logic [31:0] fail_map,
                               input logic [31:0] first, input string context_text);
    expect_read(ADDR_MBIST_STATUS, status, {context_text, ", MBIST_STATUS"});
    expect_read(ADDR_MBIST_FAIL, fail_map, {context_text, ", MBIST_FAIL"});
    expect_read(ADDR_MBIST_FIRST, first, {context_text, ", MBIST_FIRST"});
  endtask

  // Readout receiver
  localparam int BEAT_CASE = 0;
  localparam int BEAT_CENTRE = 1;

  int beats_expected = 0;
  int beat_mode = BEAT_CENTRE;
  int readout_beat = 0;
  logic [3:0] frame_enables = '0;
  logic [31:0] coverage_centre = '0;
  logic [31:0] channel_centre = '0;
  longint last_beat_cycle = 0;

  function automatic int frame_map(input int map_index);
    int found;

    if (map_index == 0)
      return 0;
    found = 0;
    for (int channel = 0; channel < 4; channel++)
      if (frame_enables[channel]) begin
        found++;
        if (found == map_index)
          return channel + 1;
      end
    return 7;
  endfunction

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      logic [67:0] seen;
      logic [67:0] expected;
      int map_index;
      int beat;

      seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (beats_expected == 0) begin
        fail($sformatf("beat transferred outside a readout: tuser %0d tlast %0d tdata 0x%016h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end else begin
        map_index = readout_beat / BEATS_PER_MAP;
        beat = readout_beat % BEATS_PER_MAP;
        if (beat_mode == BEAT_CASE) begin
          expected = beats[beat_index];
          beat_index++;
        end else begin
          expected = {beat == BEATS_PER_MAP - 1, 3'(frame_map(map_index)),
                      centre_beat(beat, map_index == 0 ? coverage_centre : channel_centre)};
        end
        if (seen !== expected)
          fail($sformatf("readout beat %0d (map %0d, row %0d, columns %0d-%0d): tlast %0d tuser %0d tdata 0x%016h, expected tlast %0d tuser %0d tdata 0x%016h",
                         readout_beat, map_index, beat / BEATS_PER_ROW, 2 * (beat % BEATS_PER_ROW),
                         2 * (beat % BEATS_PER_ROW) + 1, seen[67], seen[66:64], seen[63:0],
                         expected[67], expected[66:64], expected[63:0]));
        readout_beat++;
        beats_expected--;
        last_beat_cycle = core_cycle;
      end
    end
  end

  task automatic wait_readout_done(input string context_text);
    while (beats_expected > 0) begin
      @(posedge core_clk);
      if (core_cycle - last_beat_cycle > 20000) begin
        fail($sformatf("%s: readout stalled with %0d beats still expected", context_text, beats_expected));
        beats_expected = 0;
        return;
      end
    end
  endtask

  task automatic wait_sample_ready(input int limit, input string context_text);
    int cycles;

    cycles = 0;
    while (!smp_ready) begin
      @(posedge core_clk);
      if (++cycles > limit) begin
        fail($sformatf("%s: smp_ready still low after %0d cycles", context_text, limit));
        return;
      end
    end
  endtask

  // A readout in which every map holds the given words at the four centre pixels and zero
  // elsewhere
  task automatic readout_centre(input logic [31:0] coverage_value, input logic [31:0] channel_value,
                                input string context_text);
    beat_mode = BEAT_CENTRE;
    frame_enables = config_shadow[0][3:0];
    coverage_centre = coverage_value;
    channel_centre = channel_value;
    readout_beat = 0;
    last_beat_cycle = core_cycle;
    beats_expected = BEATS_PER_MAP * (1 + $countones(frame_enables));
    expect_write(ADDR_CMD, 32'd1, 4'hf, RESP_OKAY, {context_text, ", readout command"});
    wait_readout_done(context_text);
    wait_sample_ready(64, {context_text, ", after the readout"});
  endtask

  // Samples
  function automatic logic [95:0] centre_sample(input logic [15:0] haze);
    return {haze, haze, haze, haze, 16'd0, 16'd0};
  endfunction

  task automatic send_sample(input logic [95:0] data, input string context_text);
    longint taken_before;
    int cycles;

    taken_before = accepted_samples;
    one_shot = 1'b1;
    @(posedge core_clk);
    smp_data_drive = data;
    smp_valid_drive = 1'b1;
    cycles = 0;
    while (accepted_samples == taken_before) begin
      @(posedge core_clk);
      if (++cycles > TEST_LIMIT) begin
        fail($sformatf("%s: sample not taken within %0d cycles", context_text, TEST_LIMIT));
        smp_valid_drive = 1'b0;
        return;
      end
    end
  endtask

  // Resets at their minimum lengths
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    beats_expected = 0;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    reset_shadow();
  endtask

  task automatic pulse_lite_reset();
    lite_rst_n = 1'b0;
    #(LITE_RESET_CYCLES * 2.0 * core_period_ns);
    lite_rst_n = 1'b1;
  endtask

  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    checks_on = 1'b1;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    reset_shadow();
    wait_sample_ready(SWEEP_LIMIT + 8, "clear sweep after power-up");
  endtask

  // Memory test
  longint start_edge = -1;
  longint test_cycles = 0;

  // Writes the key and finds the edge that took it: the first at which smp_ready is low
  task automatic start_test(input string context_text);
    logic [1:0] response;
    bit completed;

    lite_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, response, completed);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("%s: start answered %0d, expected OKAY", context_text, response));
      start_edge = -1;
      return;
    end
    start_edge = first_low_edge(write_cycle);
    if (start_edge < 0)
      fail($sformatf("%s: smp_ready never fell after the start", context_text));
  endtask

  // Waits until smp_ready rises again and done reads 1
  task automatic wait_test_done(input string context_text);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int polls;

    while (!smp_ready || rise_cycle <= start_edge) begin
      @(posedge core_clk);
      if (core_cycle - start_edge > TEST_LIMIT) begin
        fail($sformatf("%s: test still running %0d core cycles after its start", context_text, TEST_LIMIT));
        return;
      end
    end
    test_cycles = rise_cycle - start_edge;
    for (longint edge_number = start_edge; edge_number < rise_cycle; edge_number++)
      if (ready_at(edge_number)) begin
        fail($sformatf("%s: smp_ready high at edge %0d of the test", context_text, edge_number - start_edge));
        break;
      end
    if (test_cycles < OPERATION_CYCLES || test_cycles >= TEST_LIMIT)
      fail($sformatf("%s: test took %0d core cycles, expected at least %0d and under %0d",
                     context_text, test_cycles, OPERATION_CYCLES, TEST_LIMIT));
    polls = 0;
    do begin
      lite_read(ADDR_MBIST_STATUS, data, response, completed);
      polls++;
    end while (completed && data[1:0] == 2'b01 && polls < 8);
    if (!completed || data[1:0] != 2'b10)
      fail($sformatf("%s: MBIST_STATUS 0x%08h once smp_ready rose after the test", context_text, data));
    $display("%s: test took %0d core cycles", context_text, test_cycles);
  endtask

  task automatic check_in_test(input string context_text);
    expect_read(ADDR_STATUS, STATUS_IN_TEST, {context_text, ", STATUS"});
    check_results(MBIST_RUNNING, 32'd0, 32'd0, context_text);
  endtask

  // Case replay
  localparam int STIM_DEPTH = 1 << 17;
  localparam int BEAT_DEPTH = 1 << 16;
  localparam logic [67:0] BEAT_SENTINEL = {1'b1, 3'd7, 64'hDEAD_BEEF_DEAD_BEEF};

  logic [127:0] stim [STIM_DEPTH];
  logic [67:0] beats [BEAT_DEPTH];
  int beat_index = 0;
  string case_name = "edges";
  string case_folder = "build/bist/src/tests/cases";

  task automatic replay_case();
    int line;
    logic [127:0] command;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    string where;

    for (int index = 0; index < BEAT_DEPTH; index++)
      beats[index] = BEAT_SENTINEL;
    stim[0] = {4'hE, 124'd0};
    $readmemh({case_folder, "/", case_name, ".stim.hex"}, stim);
    $readmemh({case_folder, "/", case_name, ".beats.hex"}, beats);
    if (stim[0][127:124] == 4'hE) begin
      fail($sformatf("case %s has no commands in %s", case_name, case_folder));
      return;
    end
    beat_index = 0;
    line = 0;
    forever begin
      command = stim[line];
      where = $sformatf("case %s line %0d", case_name, line + 1);
      case (command[127:124])
        KIND_SAMPLE:
          send_sample(command[95:0], where);
        KIND_WRITE: begin
          logic [3:0] strobes;

          strobes = command[48] ? command[47:44] : 4'hf;
          expect_write(command[39:32], command[31:0], strobes, command[41:40], where);
        end
        KIND_READ: begin
          logic [31:0] expected;

          // The identification is that of the RTL under test, whichever copy the case came from
          expected = {command[39:34], 2'b00} == ADDR_ID ? ID_VALUE : command[31:0];
          lite_read(command[39:32], data, response, completed);
          if (!completed || response !== command[41:40] || data !== expected)
            fail($sformatf("%s: read of 0x%02h gave 0x%08h answered %0d, expected 0x%08h answered %0d",
                           where, command[39:32], data, response, expected, command[41:40]));
        end
        KIND_READOUT: begin
          beat_mode = BEAT_CASE;
          readout_beat = 0;
          last_beat_cycle = core_cycle;
          beats_expected = BEATS_PER_MAP * int'(command[7:0]);
          expect_write(ADDR_CMD, 32'd1, 4'hf, RESP_OKAY, where);
          wait_readout_done(where);
          wait_sample_ready(64, where);
        end
        KIND_IDLE:
          repeat (command[31:0])
            @(posedge core_clk);
        KIND_END: begin
          if (beats[beat_index] != BEAT_SENTINEL)
            fail($sformatf("case %s: only %0d of its beats were received", case_name, beat_index));
          $display("case %s replayed: %0d commands, %0d beats", case_name, line + 1, beat_index);
          return;
        end
        default: begin
          fail($sformatf("%s: unknown command 0x%032h", where, command));
          return;
        end
      endcase
      line++;
      if (line == STIM_DEPTH) begin
        fail($sformatf("case %s has no END command", case_name));
        return;
      end
    end
  endtask

  // Runs

  // A clean test with channels 1 and 3 disabled, a readout of every map, a wafer from the
  // case and a second test that must keep the wafer's counters, configuration and coefficients
  task automatic run_clean();
    logic [31:0] overflow;
    logic [31:0] ring_count;
    logic [31:0] sample_count;
    logic [31:0] coefficients [16];
    logic [1:0] response;
    bit completed;

    expect_read(ADDR_ID, ID_VALUE, "ID");
    check_results(32'd0, 32'd0, 32'd0, "before any test");
    expect_write(ADDR_CTRL, 32'h5, 4'hf, RESP_OKAY, "CTRL");
    expect_write(CHANNEL_BASE + CHANNEL_STRIDE + OFFSET_PSCALE, 32'h4120_0000, 4'hf, RESP_OKAY, "PSCALE 1");
    expect_write(CHANNEL_BASE + 3 * CHANNEL_STRIDE + 8'h08, 32'h1234_5678, 4'hf, RESP_OKAY, "COEF_INIT2 3");

    start_test("clean test");
    check_in_test("clean test running");
    wait_test_done("clean test");
    $display("FIGURE mbist_cycles %0d", test_cycles);
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the clean test");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after the clean test");
    check_configuration("configuration after the clean test");

    expect_write(ADDR_CTRL, 32'hf, 4'hf, RESP_OKAY, "CTRL, all channels");
    readout_centre(32'd0, 32'd0, "readout of every map after the test");

    replay_case();

    // Second test after the wafer
    lite_read(ADDR_OVERFLOW, overflow, response, completed);
    lite_read(ADDR_RING_COUNT, ring_count, response, completed);
    lite_read(ADDR_SAMPLE_COUNT, sample_count, response, completed);
    for (int channel = 0; channel < 4; channel++)
      for (int index = 0; index < 4; index++)
        lite_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + OFFSET_COEF_CUR0 + 8'(4 * index),
                  coefficients[4 * channel + index], response, completed);
    if (sample_count == 0)
      fail("SAMPLE_COUNT reads 0 after the case's wafer");
    start_test("test after the wafer");
    for (int channel = 0; channel < 4; channel++)
      expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + OFFSET_COEF_CUR0, 32'd0,
                  $sformatf("COEF_CUR0 of channel %0d during the test", channel));
    wait_test_done("test after the wafer");
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the test after the wafer");
    expect_read(ADDR_OVERFLOW, overflow, "OVERFLOW kept by the test");
    expect_read(ADDR_RING_COUNT, ring_count, "RING_COUNT kept by the test");
    expect_read(ADDR_SAMPLE_COUNT, sample_count, "SAMPLE_COUNT kept by the test");
    check_configuration("configuration kept by the test");
    for (int channel = 0; channel < 4; channel++)
      for (int index = 0; index < 4; index++)
        expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + OFFSET_COEF_CUR0 + 8'(4 * index),
                    coefficients[4 * channel + index],
                    $sformatf("COEF_CUR%0d of channel %0d after the test", index, channel));
    readout_centre(32'd0, 32'd0, "readout of every map after the second test");
  endtask

  // Writes to the free words that must be refused, with nothing changed
  task automatic refuse_free_words(input logic [31:0] status, input string context_text);
    for (logic [7:0] address = 8'h20; address <= 8'h3C; address += 8'h04) begin
      expect_write(address, 32'hffff_ffff, 4'hf, RESP_SLVERR, $sformatf("%s, all ones to 0x%02h", context_text, address));
      expect_write(address, MBIST_KEY, 4'hf, RESP_SLVERR, $sformatf("%s, the key to 0x%02h", context_text, address));
    end
    check_results(status, 32'd0, 32'd0, {context_text, ", after the free-word writes"});
    for (logic [7:0] address = 8'h2C; address <= 8'h3C; address += 8'h04)
      expect_read(address, 32'd0, $sformatf("%s, unmapped 0x%02h", context_text, address));
  endtask

  task automatic run_refusals();
    logic [31:0] wrong_keys [5];
    logic [3:0] partial_strobes [6];
    logic [31:0] coefficient;
    longint low_edges;
    longint from_edge;

    wrong_keys = '{32'hffff_ffff, 32'h0000_0000, MBIST_KEY ^ 32'h1, MBIST_KEY ^ 32'h8000_0000, 32'h5354_4D42};
    partial_strobes = '{4'h7, 4'hE, 4'hB, 4'hD, 4'h1, 4'h0};

    // During the sweep after a reset
    pulse_core_reset();
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start during the clear sweep");
    expect_read(ADDR_STATUS, 32'h9, "STATUS during the clear sweep");
    expect_read(ADDR_MBIST_STATUS, 32'd0, "MBIST_STATUS during the clear sweep");
    wait_sample_ready(SWEEP_LIMIT, "clear sweep");

    // Results before any test, and refused keys
    from_edge = core_cycle;
    check_results(32'd0, 32'd0, 32'd0, "before any test");
    expect_read(ADDR_MBIST_CMD, 32'd0, "MBIST_CMD before any test");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    foreach (wrong_keys[index])
      expect_write(ADDR_MBIST_CMD, wrong_keys[index], 4'hf, RESP_SLVERR,
                   $sformatf("MBIST_CMD with 0x%08h", wrong_keys[index]));
    foreach (partial_strobes[index])
      expect_write(ADDR_MBIST_CMD, MBIST_KEY, partial_strobes[index], RESP_SLVERR,
                   $sformatf("the key with strobes %4b", partial_strobes[index]));
    refuse_free_words(32'd0, "before any test");
    low_edges = 0;
    for (longint edge_number = from_edge; edge_number < core_cycle; edge_number++)
      low_edges += !ready_at(edge_number);
    if (low_edges != 0)
      fail($sformatf("smp_ready low for %0d cycles while only refused starts were written", low_edges));

    // With a wafer open, during the readout and in the drain before it
    send_sample(centre_sample(16'd0), "first sample");
    repeat (40)
      @(posedge core_clk);
    expect_read(ADDR_STATUS, 32'h2, "STATUS with a wafer open");
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start with a wafer open");
    send_sample(centre_sample(16'd0), "second sample");
    send_sample(centre_sample(16'd0), "third sample");
    frame_enables = 4'h0;
    beat_mode = BEAT_CENTRE;
    coverage_centre = 3 * CENTRE_WEIGHT;
    channel_centre = 32'd0;
    readout_beat = 0;
    last_beat_cycle = core_cycle;
    beats_expected = BEATS_PER_MAP;
    expect_write(ADDR_CMD, 32'd1, 4'hf, RESP_OKAY, "readout command");
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start straight after the readout command");
    while (readout_beat < 100)
      @(posedge core_clk);
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start during the readout");
    wait_readout_done("readout of three samples");
    wait_sample_ready(64, "after the readout");
    expect_read(ADDR_MBIST_STATUS, 32'd0, "MBIST_STATUS after the refused starts");

    // Coefficients to read back: a wafer of one sample loads COEF_INIT0 of channel 0, whose
    // background of 18 gives -4 at the four centre pixels
    expect_write(ADDR_CTRL, 32'h1, 4'hf, RESP_OKAY, "CTRL");
    expect_write(CHANNEL_BASE, 32'h0001_2345, 4'hf, RESP_OKAY, "COEF_INIT0 0");
    expect_write(CHANNEL_BASE + 2 * CHANNEL_STRIDE + OFFSET_LAMBDA, 32'h3F70_0000, 4'hf, RESP_OKAY, "LAMBDA 2");
    send_sample(centre_sample(16'd0), "wafer for the coefficients");
    readout_centre(CENTRE_WEIGHT, 32'hffff_fffc, "readout of the coefficient wafer");
    expect_write(ADDR_CTRL, 32'h3, 4'hf, RESP_OKAY, "CTRL");
    coefficient = 32'h0001_2345;
    expect_read(CHANNEL_BASE + OFFSET_COEF_CUR0, coefficient, "COEF_CUR0 0 before the test");

    // During a test
    start_test("test with refused requests");
    check_in_test("test with refused requests");
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start while a test runs");
    expect_write(ADDR_CMD, 32'd1, 4'hf, RESP_SLVERR, "readout command while a test runs");
    expect_write(ADDR_CMD, 32'd0, 4'hf, RESP_SLVERR, "CMD 0 while a test runs");
    expect_write(ADDR_CTRL, 32'hc, 4'hf, RESP_SLVERR, "CTRL while a test runs");
    expect_write(CHANNEL_BASE, 32'h0000_1111, 4'hf, RESP_SLVERR, "COEF_INIT0 0 while a test runs");
    expect_write(CHANNEL_BASE + CHANNEL_STRIDE + 8'h04, 32'h0000_2222, 4'h3, RESP_SLVERR, "COEF_INIT1 1 while a test runs");
    expect_write(CHANNEL_BASE + 3 * CHANNEL_STRIDE + OFFSET_PSCALE, 32'h4000_0000, 4'hf, RESP_SLVERR, "PSCALE 3 while a test runs");
    expect_write(CHANNEL_BASE + 2 * CHANNEL_STRIDE + OFFSET_LAMBDA, 32'h3F00_0000, 4'hf, RESP_SLVERR, "LAMBDA 2 while a test runs");
    for (int index = 0; index < 4; index++)
      expect_read(CHANNEL_BASE + OFFSET_COEF_CUR0 + 8'(4 * index), 32'd0, $sformatf("COEF_CUR%0d 0 while a test runs", index));
    expect_read(ADDR_MBIST_CMD, 32'd0, "MBIST_CMD while a test runs");
    expect_read(ADDR_ID, ID_VALUE, "ID while a test runs");
    expect_read(ADDR_SAMPLE_COUNT, 32'd1, "SAMPLE_COUNT while a test runs");
    refuse_free_words(MBIST_RUNNING, "while a test runs");
    check_in_test("test with refused requests, later");
    wait_test_done("test with refused requests");
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the test with refused requests");
    check_configuration("configuration after the refused writes");
    expect_read(CHANNEL_BASE + OFFSET_COEF_CUR0, coefficient, "COEF_CUR0 0 after the test");
    refuse_free_words(MBIST_DONE, "after the test");

    // A core reset clears the results, and a start is refused until the sweep has ended
    pulse_core_reset();
    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, "start during the sweep after a test");
    check_results(32'd0, 32'd0, 32'd0, "after a core reset");
    wait_sample_ready(SWEEP_LIMIT, "clear sweep after a test");
    check_results(32'd0, 32'd0, 32'd0, "after the sweep");
  endtask

  // Start and first sample on edges -2 to +2 of the edge that takes the start, and a
  // second start in mid-test
  longint start_latency = -1;

  task automatic calibrate_latency();
    logic [1:0] response;
    bit completed;
    longint low_edge;

    lite_write(ADDR_CTRL, 32'd0, 4'hf, response, completed);
    if (!completed || response !== RESP_OKAY)
      fail("calibration write of CTRL refused");
    repeat (4)
      @(posedge core_clk);
    low_edge = first_low_edge(write_cycle);
    if (low_edge < 0 || !ready_at(low_edge + 1)) begin
      fail("a configuration write did not take smp_ready low for exactly one edge");
      start_latency = 8;
    end else begin
      start_latency = low_edge - write_cycle;
    end
    $display("a write is taken %0d core edges after its handshake", start_latency);
    if (start_latency < 4)
      fail($sformatf("write taken %0d edges after its handshake, too soon to place a sample two edges ahead",
                     start_latency));
  endtask

  task automatic meet_trial(input int offset);
    logic [1:0] response;
    bit completed;
    longint take_edge;
    string trial;

    trial = $sformatf("first sample at edge %0d of the start", offset);
    hook_kind = HOOK_SAMPLE;
    hook_offset = start_latency + offset;
    hook_sample = centre_sample(16'd100);
    one_shot = 1'b1;
    lite_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, response, completed);
    take_edge = write_cycle + start_latency;

    if (offset < 0) begin
      while (accept_cycle < write_cycle)
        @(posedge core_clk);
      if (accept_cycle != take_edge + offset)
        fail($sformatf("%s: sample taken at edge %0d", trial, accept_cycle - take_edge));
      if (!completed || response !== RESP_SLVERR)
        fail($sformatf("%s: start answered %0d, expected SLVERR", trial, response));
      if (offset == -1 && ready_at(take_edge))
        fail($sformatf("%s: smp_ready high at the edge that would have taken the start", trial));
      repeat (40)
        @(posedge core_clk);
      expect_read(ADDR_STATUS, 32'h2, {trial, ", STATUS"});
      check_results(32'd0, 32'd0, 32'd0, trial);
      readout_centre(CENTRE_WEIGHT, 32'd25, {trial, ", readout"});
      return;
    end

    if (!completed || response !== RESP_OKAY)
      fail($sformatf("%s: start answered %0d, expected OKAY", trial, response));
    start_edge = first_low_edge(write_cycle);
    if (start_edge != take_edge)
      fail($sformatf("%s: start taken %0d edges after its handshake, calibration gave %0d",
                     trial, start_edge - write_cycle, start_latency));
    if (offset == 1) begin
      while (core_cycle < start_edge + 5000)
        @(posedge core_clk);
      expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, {trial, ", second start in mid-test"});
    end
    check_in_test(trial);
    wait_test_done(trial);
    if (accept_cycle != rise_cycle)
      fail($sformatf("%s: waiting sample taken at edge %0d, smp_ready rose at %0d",
                     trial, accept_cycle - start_edge, rise_cycle - start_edge));
    check_results(MBIST_DONE, 32'd0, 32'd0, {trial, ", after the test"});
    expect_read(ADDR_SAMPLE_COUNT, 32'd1, {trial, ", SAMPLE_COUNT"});
    expect_read(ADDR_STATUS, 32'h2, {trial, ", STATUS"});
    readout_centre(CENTRE_WEIGHT, 32'd25, {trial, ", readout"});
  endtask

  task automatic run_meet();
    longint reference_cycles;

    calibrate_latency();
    meet_trial(-2);
    meet_trial(-1);
    expect_write(ADDR_CTRL, 32'hf, 4'hf, RESP_OKAY, "CTRL");
    meet_trial(0);
    reference_cycles = test_cycles;
    meet_trial(1);
    if (test_cycles != reference_cycles)
      fail($sformatf("test with a second start took %0d cycles, one without %0d", test_cycles, reference_cycles));
    meet_trial(2);
  endtask

  // Core resets in mid-test
  task automatic reset_trial(input longint offset, input real delay_ns);
    string trial;
    longint take_edge;
    logic [1:0] response;
    bit completed;
    int reset_mark;

    trial = $sformatf("core reset at edge %0d of the test", offset);
    reset_mark = core_reset_count;
    if (offset < 16) begin
      hook_kind = HOOK_RESET;
      hook_offset = start_latency + offset;
      hook_delay_ns = delay_ns;
      lite_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, response, completed);
      take_edge = write_cycle + start_latency;
      if (!completed || (response !== RESP_OKAY && response !== RESP_SLVERR))
        fail($sformatf("%s: the start got no response", trial));
    end else begin
      start_test(trial);
      take_edge = start_edge;
      if (offset > 400) begin
        while (core_cycle < take_edge + offset - 300)
          @(posedge core_clk);
        check_in_test({trial, ", before the reset"});
      end
      while (core_cycle < take_edge + offset)
        @(posedge core_clk);
      #(delay_ns);
      pulse_core_reset();
    end
    $display("%s, %0.2f ns after the edge", trial, delay_ns);
    while (core_reset_count == reset_mark || !core_rst_n)
      @(posedge core_clk);
    if (first_low_edge(write_cycle) != take_edge)
      fail($sformatf("%s: start taken %0d edges after its handshake, expected %0d",
                     trial, first_low_edge(write_cycle) - write_cycle, start_latency));

    expect_write(ADDR_MBIST_CMD, MBIST_KEY, 4'hf, RESP_SLVERR, {trial, ", start in the sweep"});
    check_results(32'd0, 32'd0, 32'd0, {trial, ", in the sweep"});
    wait_sample_ready(SWEEP_LIMIT, {trial, ", sweep"});
    check_results(32'd0, 32'd0, 32'd0, {trial, ", after the sweep"});
    expect_read(ADDR_STATUS, 32'd0, {trial, ", STATUS"});
    readout_centre(32'd0, 32'd0, {trial, ", coverage map"});
  endtask

  task automatic run_resets();
    longint full_cycles;
    logic [1:0] response;
    bit completed;

    // A lite reset alone in mid-test, which also gives the edge that takes a start and the
    // test's length
    expect_write(ADDR_CTRL, 32'h9, 4'hf, RESP_OKAY, "CTRL");
    start_test("test with a lite reset");
    start_latency = start_edge - write_cycle;
    while (core_cycle < start_edge + 6000)
      @(posedge core_clk);
    #(core_period_ns / 4.0);
    pulse_lite_reset();
    repeat (4)
      @(posedge lite_clk);
    check_in_test("after a lite reset in mid-test");
    wait_test_done("test with a lite reset");
    full_cycles = test_cycles;
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the test with a lite reset");
    check_configuration("configuration after a lite reset");
    pulse_lite_reset();
    repeat (4)
      @(posedge lite_clk);
    check_results(MBIST_DONE, 32'd0, 32'd0, "after a lite reset once the test is done");

    // Successive edges over five read-then-write pairs of pass 0 element 1, the edges
    // around the start, two edges of pass 1 element 3 and one in the collection of results
    for (int step = 0; step < 10; step++)
      reset_trial(2000 + step, step % 2 == 0 ? 1.0 : core_period_ns / 4.0);
    for (int step = 0; step < 4; step++)
      reset_trial(step, step % 2 == 0 ? 1.0 : core_period_ns / 4.0);
    reset_trial(15500, 1.0);
    reset_trial(15501, core_period_ns / 4.0);
    reset_trial(full_cycles - 12, 1.0);

    replay_case();
    $display("core resets of %0d core cycles and lite resets of %0d lite cycles, the minimum lengths",
             CORE_RESET_CYCLES, LITE_RESET_CYCLES);
  endtask

  // Scan shift entered and left in reset, with a test cut short by the reset
  task automatic run_scan();
    start_test("test cut by the reset before shift");
    while (core_cycle < start_edge + 3000)
      @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    beats_expected = 0;
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    shift_window = 1'b1;
    test_mode_drive = 1'b1;
    scan_en_drive = 1'b1;
    repeat (2)
      @(posedge core_clk);
    shift_clocks = 1'b1;
    repeat (300) begin
      @(posedge core_clk);
      scan_in_drive = 22'($urandom);
    end
    shift_clocks = 1'b0;
    repeat (2)
      @(posedge core_clk);
    scan_en_drive = 1'b0;
    scan_in_drive = '0;
    @(posedge core_clk);
    test_mode_drive = 1'b0;
    repeat (2)
      @(posedge core_clk);
    shift_window = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    reset_shadow();
    wait_sample_ready(SWEEP_LIMIT + 8, "clear sweep after shift");
    check_results(32'd0, 32'd0, 32'd0, "after shift");
    expect_write(ADDR_CTRL, 32'hf, 4'hf, RESP_OKAY, "CTRL");
    start_test("test after shift");
    wait_test_done("test after shift");
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the test after shift");
    readout_centre(32'd0, 32'd0, "readout of every map after shift and a test");
  endtask

  // The test alone, for the power of a test
  task automatic run_power();
    expect_write(ADDR_CTRL, 32'hf, 4'hf, RESP_OKAY, "CTRL");
    repeat (20)
      @(posedge core_clk);
    start_test("power");
    wait_test_done("power");
    check_results(MBIST_DONE, 32'd0, 32'd0, "after the test");
    $display("FIGURE test_start_ns %0.1f", edge_time[int'(start_edge % HISTORY)]);
    $display("FIGURE test_end_ns %0.1f", rise_time);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    case (test_name)
      "clean": watchdog_cycles = 200000;
      "refusals": watchdog_cycles = 150000;
      "meet": watchdog_cycles = 250000;
      "resets": watchdog_cycles = 400000;
      "scan": watchdog_cycles = 150000;
      "power": watchdog_cycles = 100000;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    $display("run %s", test_name);
    power_up();
    case (test_name)
      "clean": run_clean();
      "refusals": run_refusals();
      "meet": run_meet();
      "resets": run_resets();
      "scan": run_scan();
      "power": run_power();
      default: ;
    endcase
    if (beats_expected != 0)
      fail($sformatf("%0d beats still expected at the end", beats_expected));
    finish_run();
  end

endmodule
