// Self-checking testbench of hma_top
module hma_tb;

  import hma_tb_pkg::*;

  // Clocks
  localparam real PT_PERIOD_NS = 8.0;
  localparam real PT_FIRST_EDGE_NS = 3.3;

  real core_period_ns = 9.7087;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk = 1'b0;

  // Resets start inactive and fall at 1 ns so that every asynchronous clear sees an edge
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  // Inputs change a little after the edge that launches them, so that no flop can see
  // the new value on that same edge whatever order the simulator takes
  localparam real DRIVE_DELAY_NS = 0.5;

  // Ports
  logic smp_valid_drive = 1'b0;
  wire smp_valid;
  logic smp_ready;
  logic [95:0] smp_data_drive = '0;
  wire [95:0] smp_data;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready_drive = 1'b0;
  wire m_axis_tready;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;

  logic s_axil_awvalid_drive = 1'b0;
  wire s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr_drive = '0;
  wire [7:0] s_axil_awaddr;
  logic s_axil_wvalid_drive = 1'b0;
  wire s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata_drive = '0;
  wire [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb_drive = '0;
  wire [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready_drive = 1'b0;
  wire s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid_drive = 1'b0;
  wire s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr_drive = '0;
  wire [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready_drive = 1'b0;
  wire s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic [191:0] pt_in_drive = '0;
  wire [191:0] pt_in;
  logic [191:0] pt_out;

  logic [21:0] scan_out;

  assign #DRIVE_DELAY_NS smp_valid = smp_valid_drive;
  assign #DRIVE_DELAY_NS smp_data = smp_data_drive;
  assign #DRIVE_DELAY_NS m_axis_tready = m_axis_tready_drive;
  assign #DRIVE_DELAY_NS s_axil_awvalid = s_axil_awvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_awaddr = s_axil_awaddr_drive;
  assign #DRIVE_DELAY_NS s_axil_wvalid = s_axil_wvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_wdata = s_axil_wdata_drive;
  assign #DRIVE_DELAY_NS s_axil_wstrb = s_axil_wstrb_drive;
  assign #DRIVE_DELAY_NS s_axil_bready = s_axil_bready_drive;
  assign #DRIVE_DELAY_NS s_axil_arvalid = s_axil_arvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_araddr = s_axil_araddr_drive;
  assign #DRIVE_DELAY_NS s_axil_rready = s_axil_rready_drive;
  assign #DRIVE_DELAY_NS pt_in = pt_in_drive;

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
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // Core and lite clocks: lite rises on every second core rising edge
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

  // Pass-through clock, asynchronous and at an odd phase
  initial begin
    #(PT_FIRST_EDGE_NS);
    forever begin
      pt_clk = 1'b1;
      #(PT_PERIOD_NS / 2.0);
      pt_clk = 1'b0;
      #(PT_PERIOD_NS / 2.0);
    end
  end

  // Run settings
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERNS = 2;

  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  int gap_percent = 0;
  int ready_mode = READY_ALWAYS;
  bit response_delays = 1'b0;

  // Failures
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

  // Cycle counters and reset events
  longint core_cycle = 0;
  longint lite_cycle = 0;
  int core_reset_count = 0;
  int lite_reset_count = 0;
  longint watchdog_cycles = 400000;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  always @(negedge core_rst_n)
    core_reset_count++;

  // The master is reset with the slave
  always @(negedge lite_rst_n) begin
    lite_reset_count++;
    s_axil_awvalid_drive = 1'b0;
    s_axil_wvalid_drive = 1'b0;
    s_axil_bready_drive = 1'b0;
    s_axil_arvalid_drive = 1'b0;
    s_axil_rready_drive = 1'b0;
  end

  // Case files
  localparam int STIM_DEPTH = 1 << 20;
  localparam int BEAT_DEPTH = 1 << 18;
  localparam logic [67:0] BEAT_SENTINEL = {1'b1, 3'd7, 64'hDEAD_BEEF_DEAD_BEEF};

  logic [127:0] stim [STIM_DEPTH];
  logic [67:0] beats [BEAT_DEPTH];
  int stim_index = 0;
  int beat_index = 0;
  int stim_lines = 0;
  int case_beats = 0;
  longint case_idle_cycles = 0;
  int case_samples = 0;

  // Channels that the case never enables and whose configuration it never reads: the bench writes
  // their configuration just before each wafer opens, which must not change any map
  logic [3:0] spare_channels = '0;

  task automatic load_case();
    logic [3:0] kind;
    logic [3:0] enabled;
    logic [7:0] address;

    for (int line = 0; line < BEAT_DEPTH; line++)
      beats[line] = BEAT_SENTINEL;
    stim[0] = {4'hE, 124'd0};
    $readmemh({case_folder, "/", case_name, ".stim.hex"}, stim);
    $readmemh({case_folder, "/", case_name, ".beats.hex"}, beats);
    if (stim[0][127:124] == 4'hE) begin
      fail($sformatf("case %s has no commands", case_name));
      finish_run();
    end

    stim_lines = 0;
    enabled = '0;
    spare_channels = 4'hf;
    forever begin
      if (stim_lines == STIM_DEPTH) begin
        fail($sformatf("case %s has no END command", case_name));
        finish_run();
      end
      kind = stim[stim_lines][127:124];
      stim_lines++;
      if (kind == KIND_END)
        break;
      address = stim[stim_lines - 1][39:32];
      if (kind == KIND_WRITE && {address[7:2], 2'b00} == ADDR_CTRL)
        enabled |= stim[stim_lines - 1][3:0];
      if (kind == KIND_READ && config_index(address) > 0)
        spare_channels[(config_index(address) - 1) / 6] = 1'b0;
      case (kind)
        KIND_SAMPLE: case_samples++;
        KIND_READOUT: case_beats += BEATS_PER_MAP * int'(stim[stim_lines - 1][7:0]);
        KIND_IDLE: case_idle_cycles += longint'(stim[stim_lines - 1][31:0]);
        default: ;
      endcase
    end
    spare_channels &= ~enabled;
    spare_rotation = case_samples % 3;
    if (beats[case_beats] != BEAT_SENTINEL || (case_beats > 0 && beats[case_beats - 1] == BEAT_SENTINEL))
      fail($sformatf("case %s: the beats file does not hold the %0d beats that its readouts need", case_name, case_beats));

    watchdog_cycles += 2 * (longint'(case_samples) * (100 + 2 * gap_percent) / 100 + 4 * longint'(case_beats)
                           + case_idle_cycles + 40 * longint'(stim_lines));
    $display("case %s: %0d commands, %0d samples, %0d beats, spare channels %4b",
             case_name, stim_lines, case_samples, case_beats, spare_channels);
  endtask

  // Configuration seen through the register port
  logic [31:0] config_shadow [CONFIG_WORDS];

  task automatic reset_shadow();
    for (int index = 0; index < CONFIG_WORDS; index++)
      config_shadow[index] = config_default(index);
  endtask

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index;

    index = config_index(address);
    if (index < 0)
      return;
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane])
        config_shadow[index][8 * lane +: 8] = data[8 * lane +: 8];
    if (index == 0)
      config_shadow[0] &= 32'hf;
  endtask

  // Samples
  task automatic send_sample(input logic [95:0] data, input int reset_mark, output bit aborted);
    aborted = 1'b0;
    smp_valid_drive = 1'b1;
    smp_data_drive = data;
    do begin
      @(posedge core_clk);
      if (core_reset_count != reset_mark) begin
        aborted = 1'b1;
        return;
      end
    end while (!smp_ready);
  endtask

  task automatic random_gap();
    if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      smp_valid_drive = 1'b0;
      repeat ($urandom_range(1, 6))
        @(posedge core_clk);
    end
  endtask

  // Throughput: accepted samples over the cycles from the first to the last accepted sample
  // of each stretch in which the bench held smp_valid high
  longint accepted_samples = 0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_accepted = 0;
  longint span_cycles = 0;
  longint span_samples = 0;
  longint longest_burst = 0;
  realtime longest_burst_start = 0;
  realtime longest_burst_end = 0;
  realtime burst_start_time = 0;

  task automatic close_burst();
    if (burst_first >= 0) begin
      span_cycles += burst_last - burst_first + 1;
      span_samples += burst_accepted;
      if (burst_last - burst_first + 1 > longest_burst) begin
        longest_burst = burst_last - burst_first + 1;
        longest_burst_start = burst_start_time;
        longest_burst_end = $realtime;
      end
    end
    burst_first = -1;
    burst_last = -1;
    burst_accepted = 0;
  endtask

  always @(posedge core_clk) begin
    if (smp_valid && smp_ready) begin
      accepted_samples++;
      if (burst_first < 0) begin
        burst_first = core_cycle;
        burst_start_time = $realtime;
      end
      burst_last = core_cycle;
      burst_accepted++;
    end
    if (!smp_valid || !core_rst_n)
      close_burst();
  end

  // Register port master
  localparam int LITE_TIMEOUT = 600;
  localparam int LITE_RESPONSE_LIMIT = 8;

  bit lite_lock = 1'b0;
  bit lite_start_now = 1'b0;
  bit lite_skew = 1'b0;
  longint write_accept_cycle = 0;

  task automatic lite_acquire();
    while (lite_lock)
      @(posedge lite_clk);
    lite_lock = 1'b1;
  endtask

  task automatic lite_drop();
    s_axil_awvalid_drive = 1'b0;
    s_axil_wvalid_drive = 1'b0;
    s_axil_bready_drive = 1'b0;
    s_axil_arvalid_drive = 1'b0;
    s_axil_rready_drive = 1'b0;
    lite_lock = 1'b0;
  endtask

  // Returns completed = 0 when a lite reset cut the transfer short
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response, output bit completed);
    int reset_mark;
    bit address_done;
    bit data_done;
    int cycles;
    int address_delay;
    int data_delay;

    lite_acquire();
    reset_mark = lite_reset_count;
    completed = 1'b0;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;

    // Address and data one to three cycles apart in some writes
    address_delay = 0;
    data_delay = 0;
    if (lite_skew) begin
      case ($urandom_range(2))
        1: data_delay = $urandom_range(1, 3);
        2: address_delay = $urandom_range(1, 3);
        default: ;
      endcase
    end

    // Started at once, valid is up before the first lite edge after a reset
    if (lite_start_now)
      lite_start_now = 1'b0;
    else
      @(posedge lite_clk);
    if (lite_reset_count != reset_mark) begin
      lite_drop();
      return;
    end
    s_axil_awvalid_drive = address_delay == 0;
    s_axil_awaddr_drive = address;
    s_axil_wvalid_drive = data_delay == 0;
    s_axil_wdata_drive = data;
    s_axil_wstrb_drive = strobes;

    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark) begin
        lite_drop();
        return;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid_drive = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid_drive = 1'b0;
      end
      cycles++;
      if (cycles == address_delay)
        s_axil_awvalid_drive = 1'b1;
      if (cycles == data_delay)
        s_axil_wvalid_drive = 1'b1;
      if (cycles > LITE_TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted within %0d lite cycles", address, LITE_TIMEOUT));
        lite_drop();
        return;
      end
    end
    write_accept_cycle = core_cycle;

    if (response_delays) begin
      repeat ($urandom_range(0, 2)) begin
        @(posedge lite_clk);
        if (lite_reset_count != reset_mark) begin
          lite_drop();
          return;
        end
      end
    end
    s_axil_bready_drive = 1'b1;

    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark) begin
        lite_drop();
        return;
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("no write response for 0x%02h within %0d lite cycles", address, LITE_TIMEOUT));
        lite_drop();
        return;
      end
    end while (!(s_axil_bvalid && s_axil_bready));
    response = s_axil_bresp;
    completed = 1'b1;
    s_axil_bready_drive = 1'b0;
    lite_lock = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit completed);
    int reset_mark;
    int cycles;

    lite_acquire();
    reset_mark = lite_reset_count;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    cycles = 0;

    if (lite_start_now)
      lite_start_now = 1'b0;
    else
      @(posedge lite_clk);
    if (lite_reset_count != reset_mark) begin
      lite_drop();
      return;
    end
    s_axil_arvalid_drive = 1'b1;
    s_axil_araddr_drive = address;

    do begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark) begin
        lite_drop();
        return;
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted within %0d lite cycles", address, LITE_TIMEOUT));
        lite_drop();
        return;
      end
    end while (!s_axil_arready);
    s_axil_arvalid_drive = 1'b0;

    if (response_delays) begin
      repeat ($urandom_range(0, 2)) begin
        @(posedge lite_clk);
        if (lite_reset_count != reset_mark) begin
          lite_drop();
          return;
        end
      end
    end
    s_axil_rready_drive = 1'b1;

    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (lite_reset_count != reset_mark) begin
        lite_drop();
        return;
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("no read data for 0x%02h within %0d lite cycles", address, LITE_TIMEOUT));
        lite_drop();
        return;
      end
    end while (!(s_axil_rvalid && s_axil_rready));
    data = s_axil_rdata;
    response = s_axil_rresp;
    completed = 1'b1;
    s_axil_rready_drive = 1'b0;
    lite_lock = 1'b0;
  endtask

  // Checked accesses
  task automatic expect_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string context_text);
    logic [1:0] response;
    bit completed;
    int index;

    lite_write(address, data, 4'hf, response, completed);
    if (!completed)
      fail($sformatf("%s: write to 0x%02h did not complete", context_text, address));
    else if (response !== expected)
      fail($sformatf("%s: write 0x%08h to 0x%02h answered %0d, expected %0d",
                     context_text, data, address, response, expected));
    if (completed && response === RESP_OKAY)
      shadow_write(address, data, 4'hf);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected_data,
                             input logic [31:0] mask, input string context_text);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    lite_read(address, data, response, completed);
    if (!completed)
      fail($sformatf("%s: read of 0x%02h did not complete", context_text, address));
    else if (response !== RESP_OKAY)
      fail($sformatf("%s: read of 0x%02h answered %0d", context_text, address, response));
    else if ((data & mask) !== (expected_data & mask))
      fail($sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h (mask 0x%08h)",
                     context_text, data, address, expected_data, mask));
  endtask

  task automatic check_configuration(input string context_text);
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_read(config_address(index), config_shadow[index], 32'hffff_ffff, context_text);
  endtask

  task automatic check_counters_cleared(input string context_text);
    expect_read(ADDR_STATUS, 32'd0, 32'h0000_0007, context_text);
    expect_read(ADDR_OVERFLOW, 32'd0, 32'hffff_ffff, context_text);
    expect_read(ADDR_RING_COUNT, 32'd0, 32'hffff_ffff, context_text);
    expect_read(ADDR_SAMPLE_COUNT, 32'd0, 32'hffff_ffff, context_text);
  endtask

  // Readout receiver
  localparam int BEAT_CASE = 0;
  localparam int BEAT_CENTRE = 1;
  localparam int BEAT_FRAME = 2;
  localparam int BEAT_MIRROR = 3;

  int beats_expected = 0;
  int beat_mode = BEAT_CASE;
  int readout_beat = 0;
  logic [31:0] centre_value = '0;
  logic [3:0] frame_enables = '0;
  longint last_beat_cycle = 0;
  bit awaiting_first_beat = 1'b0;
  int readout_latency = -1;
  int beat_mismatches = 0;
  logic [63:0] first_channel_map [BEATS_PER_MAP];

  task automatic expect_readout(input int maps, input int mode);
    beat_mode = mode;
    beats_expected = maps * BEATS_PER_MAP;
    readout_beat = 0;
    last_beat_cycle = core_cycle;
    awaiting_first_beat = 1'b1;
  endtask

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

  // The command is taken by the core at most 8 lite cycles after its handshake, and the
  // first beat is offered at most 40 core cycles later
  localparam int READOUT_LATENCY_LIMIT = 40 + 2 * LITE_RESPONSE_LIMIT;
  localparam int MAP_GAP_LIMIT = 8;

  int beat_gap = 0;

  always @(posedge core_clk) begin
    if (awaiting_first_beat && m_axis_tvalid) begin
      int latency;

      latency = int'(core_cycle - write_accept_cycle);
      awaiting_first_beat = 1'b0;
      if (latency > readout_latency)
        readout_latency = latency;
      if (latency > READOUT_LATENCY_LIMIT)
        fail($sformatf("first beat offered %0d core cycles after the readout command, limit %0d",
                       latency, READOUT_LATENCY_LIMIT));
    end

    // With m_axis_tready held high, beats of a map follow back to back
    if (ready_mode == READY_ALWAYS && beats_expected > 0 && readout_beat > 0 && core_rst_n) begin
      if (m_axis_tvalid) begin
        if (beat_gap > 0 && readout_beat % BEATS_PER_MAP != 0)
          fail($sformatf("%0d idle cycles inside a map before beat %0d", beat_gap, readout_beat));
        if (beat_gap > MAP_GAP_LIMIT)
          fail($sformatf("%0d idle cycles between maps before beat %0d, limit %0d",
                         beat_gap, readout_beat, MAP_GAP_LIMIT));
        beat_gap = 0;
      end else begin
        beat_gap++;
      end
    end else begin
      beat_gap = 0;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      logic [67:0] seen;
      logic [67:0] expected;
      logic [67:0] compare_mask;

      seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      compare_mask = '1;
      if (beats_expected == 0) begin
        fail($sformatf("beat transferred outside a readout: tuser %0d tlast %0d tdata 0x%016h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end else begin
        case (beat_mode)
          BEAT_CASE: begin
            expected = beats[beat_index];
            beat_index++;
          end
          BEAT_CENTRE:
            expected = {readout_beat == BEATS_PER_MAP - 1, 3'd0, centre_beat(readout_beat, centre_value)};
          BEAT_MIRROR: begin
            // Every channel map must equal the first one
            expected = {readout_beat % BEATS_PER_MAP == BEATS_PER_MAP - 1,
                        3'(frame_map(readout_beat / BEATS_PER_MAP)), 64'd0};
            compare_mask = {4'hf, 64'd0};
            if (readout_beat / BEATS_PER_MAP == 1)
              first_channel_map[readout_beat % BEATS_PER_MAP] = m_axis_tdata;
            if (readout_beat / BEATS_PER_MAP > 1) begin
              expected[63:0] = first_channel_map[readout_beat % BEATS_PER_MAP];
              compare_mask = '1;
            end
          end
          default: begin
            expected = {readout_beat % BEATS_PER_MAP == BEATS_PER_MAP - 1,
                        3'(frame_map(readout_beat / BEATS_PER_MAP)), 64'd0};
            compare_mask = {4'hf, 64'd0};
          end
        endcase
        if ((seen & compare_mask) !== (expected & compare_mask)) begin
          beat_mismatches++;
          fail($sformatf("readout beat %0d (map %0d, row %0d, columns %0d-%0d): tlast %0d tuser %0d tdata 0x%016h, expected tlast %0d tuser %0d tdata 0x%016h",
                         readout_beat, readout_beat / BEATS_PER_MAP, (readout_beat % BEATS_PER_MAP) / BEATS_PER_ROW,
                         2 * (readout_beat % BEATS_PER_ROW), 2 * (readout_beat % BEATS_PER_ROW) + 1,
                         seen[67], seen[66:64], seen[63:0], expected[67], expected[66:64], expected[63:0]));
        end
        readout_beat++;
        beats_expected--;
        last_beat_cycle = core_cycle;
      end
    end
  end

  task automatic wait_readout_done(input int reset_mark, output bit aborted);
    aborted = 1'b0;
    while (beats_expected > 0) begin
      @(posedge core_clk);
      if (core_reset_count != reset_mark) begin
        aborted = 1'b1;
        return;
      end
      if (core_cycle - last_beat_cycle > 40000) begin
        fail($sformatf("readout stalled: %0d beats still expected", beats_expected));
        beats_expected = 0;
        return;
      end
    end
  endtask

  // smp_ready rises again once the last beat has left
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

  // Back-pressure on the readout stream
  int pattern_kind = 0;
  int pattern_left = 0;
  bit toggle_state = 1'b0;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS:
        m_axis_tready_drive = 1'b1;
      READY_RANDOM:
        m_axis_tready_drive = $urandom_range(99) < 80;
      default: begin
        if (pattern_left == 0) begin
          pattern_kind = $urandom_range(4);
          case (pattern_kind)
            0: pattern_left = $urandom_range(100, 400);
            1: pattern_left = $urandom_range(50, 200);
            2: pattern_left = $urandom_range(200, 1200);
            3: pattern_left = $urandom_range(50, 300);
            default: pattern_left = $urandom_range(100, 400);
          endcase
        end
        pattern_left--;
        case (pattern_kind)
          0: m_axis_tready_drive = $urandom_range(1);
          1: begin
            toggle_state = !toggle_state;
            m_axis_tready_drive = toggle_state;
          end
          2: m_axis_tready_drive = 1'b0;
          3: m_axis_tready_drive = 1'b1;
          default: m_axis_tready_drive = $urandom_range(15) != 0;
        endcase
      end
    endcase
  end

  // Pass-through: random words (each bit toggles with probability one half a cycle)
  // against a model of the two stages behind a two-flop reset synchronizer
  logic pt_sync_first = 1'b0;
  logic pt_sync_second = 1'b0;
  logic [191:0] pt_model_first = '0;
  logic [191:0] pt_model_second = '0;
  bit pt_checking = 1'b0;
  int pt_mismatches = 0;

  always @(posedge pt_clk)
    pt_in_drive = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

  always @(posedge pt_clk or negedge pt_rst_n) begin
    if (!pt_rst_n) begin
      pt_sync_first <= 1'b0;
      pt_sync_second <= 1'b0;
    end else begin
      pt_sync_first <= 1'b1;
      pt_sync_second <= pt_sync_first;
    end
  end

  always @(posedge pt_clk or negedge pt_sync_second) begin
    if (!pt_sync_second) begin
      pt_model_first <= '0;
      pt_model_second <= '0;
    end else begin
      pt_model_first <= pt_in;
      pt_model_second <= pt_model_first;
    end
  end

  always @(posedge pt_clk) begin
    if (!pt_rst_n && checks_on)
      pt_checking <= 1'b1;
    if (pt_checking && pt_out !== pt_model_second) begin
      pt_mismatches++;
      fail($sformatf("pt_out 0x%048h, expected 0x%048h (pt_in two pt_clk edges earlier)",
                     pt_out, pt_model_second));
    end
  end

  // Protocol assertions. A state that starts at random may hold a reset synchronizer already
  // asserted, which gives its flops no edge to clear on, so the reset-state checks begin once
  // a clock edge has passed in reset.
  bit checks_on = 1'b0;
  bit core_checking = 1'b0;

  always @(posedge core_clk)
    if (!core_rst_n && checks_on)
      core_checking <= 1'b1;

  int lite_edges_in_reset = 0;
  int lite_edges_since_release = 0;

  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_edges_in_reset <= lite_edges_in_reset + 1;
      lite_edges_since_release <= 0;
    end else begin
      lite_edges_in_reset <= 0;
      if (checks_on)
        lite_edges_since_release <= lite_edges_since_release + 1;
    end
  end

  a_sample_ready_in_reset: assert property (@(posedge core_clk) core_checking && !core_rst_n |-> !smp_ready)
    else fail("smp_ready high while core_rst_n is low");

  a_sample_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      smp_valid && !smp_ready |=> smp_valid && $stable(smp_data))
    else fail("bench dropped smp_valid or changed smp_data before smp_ready");

  a_stream_in_reset: assert property (@(posedge core_clk) core_checking && !core_rst_n |-> !m_axis_tvalid)
    else fail("m_axis_tvalid high while core_rst_n is low");

  a_stream_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata)
                                          && $stable(m_axis_tuser) && $stable(m_axis_tlast))
    else fail("m_axis_tvalid dropped or its payload changed before m_axis_tready");

  a_lite_in_lite_reset: assert property (@(posedge lite_clk) lite_edges_in_reset >= 3
      |-> !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid)
    else fail("AXI4-Lite ready or response valid high from the fourth lite edge of a lite reset");

  a_lite_after_lite_reset: assert property (@(posedge lite_clk) checks_on && lite_rst_n && lite_edges_since_release inside {[0:1]}
      |-> !(s_axil_awvalid && s_axil_awready) && !(s_axil_wvalid && s_axil_wready)
          && !(s_axil_arvalid && s_axil_arready))
    else fail("AXI4-Lite transfer accepted before the third lite edge after lite_rst_n rose");

  a_lite_in_core_reset: assert property (@(posedge lite_clk) !core_rst_n && $past(!core_rst_n) && $past(!core_rst_n, 2)
      |-> !(s_axil_awvalid && s_axil_awready) && !(s_axil_wvalid && s_axil_wready)
          && !(s_axil_arvalid && s_axil_arready))
    else fail("AXI4-Lite transfer accepted from the third lite edge of a core reset");

  a_write_response_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");

  a_read_data_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil_rvalid dropped or read data changed before s_axil_rready");

  a_write_address_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else fail("bench dropped s_axil_awvalid before s_axil_awready");

  a_write_data_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb))
    else fail("bench dropped s_axil_wvalid before s_axil_wready");

  a_read_address_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else fail("bench dropped s_axil_arvalid before s_axil_arready");

  a_pass_through_in_reset: assert property (@(posedge pt_clk) pt_checking && !pt_rst_n |-> pt_out == '0)
    else fail("pt_out not zero while pt_rst_n is low");

  a_watchdog: assert property (@(posedge core_clk) core_cycle < watchdog_cycles)
    else begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end

  // Response time: at most 8 lite cycles from the slave holding the request to its response,
  // with no other access waiting and the core domain out of reset
  int write_wait = -1;
  int read_wait = -1;
  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;
  bit write_alone = 1'b0;
  bit read_alone = 1'b0;
  int write_reset_mark = 0;
  int read_reset_mark = 0;
  int longest_write_wait = 0;
  int longest_read_wait = 0;

  always @(posedge lite_clk) begin
    if (!core_rst_n || !lite_rst_n) begin
      write_wait = -1;
      read_wait = -1;
      write_address_held = 1'b0;
      write_data_held = 1'b0;
    end else begin
      if (write_wait >= 0)
        write_wait++;
      if (read_wait >= 0)
        read_wait++;
      if (s_axil_awvalid && s_axil_awready)
        write_address_held = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        write_data_held = 1'b1;
      if (write_address_held && write_data_held) begin
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        write_wait = 0;
        write_alone = read_wait < 0;
        write_reset_mark = core_reset_count;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_wait = 0;
        read_alone = write_wait < 0 && !write_address_held && !write_data_held;
        read_reset_mark = core_reset_count;
        if (write_wait >= 0)
          write_alone = 1'b0;
      end
      if (s_axil_bvalid && write_wait >= 0) begin
        if (write_alone && write_reset_mark == core_reset_count) begin
          if (write_wait > longest_write_wait)
            longest_write_wait = write_wait;
          if (write_wait > LITE_RESPONSE_LIMIT)
            fail($sformatf("write response %0d lite cycles after the slave held the write, limit %0d",
                           write_wait, LITE_RESPONSE_LIMIT));
        end
        write_wait = -1;
      end
      if (s_axil_rvalid && read_wait >= 0) begin
        if (read_alone && read_reset_mark == core_reset_count) begin
          if (read_wait > longest_read_wait)
            longest_read_wait = read_wait;
          if (read_wait > LITE_RESPONSE_LIMIT)
            fail($sformatf("read data %0d lite cycles after the slave held the read, limit %0d",
                           read_wait, LITE_RESPONSE_LIMIT));
        end
        read_wait = -1;
      end
    end
  end

  // A response needs a transfer of its own
  int writes_open = 0;
  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        addresses_open++;
      if (s_axil_wvalid && s_axil_wready)
        data_open++;
      if (s_axil_arvalid && s_axil_arready)
        reads_open++;
      if (s_axil_bvalid && s_axil_bready) begin
        if (addresses_open == 0 || data_open == 0)
          fail("write response without a write");
        addresses_open--;
        data_open--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_open == 0)
          fail("read data without a read");
        reads_open--;
      end
    end
  end

  // Clear sweep after each core reset: smp_ready stays low until every word has been written
  localparam int SWEEP_LIMIT = 1040;

  int cycles_since_release = 0;
  bit sweep_pending = 1'b0;
  int last_sweep_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles_since_release <= 0;
      sweep_pending <= 1'b1;
    end else if (sweep_pending) begin
      cycles_since_release <= cycles_since_release + 1;
      if (smp_ready) begin
        sweep_pending <= 1'b0;
        last_sweep_cycles <= cycles_since_release;
        if (cycles_since_release < SWEEP_CYCLES)
          fail($sformatf("smp_ready rose %0d cycles after core reset, before the clear sweep could end",
                         cycles_since_release));
      end else if (cycles_since_release == SWEEP_LIMIT) begin
        fail($sformatf("smp_ready still low %0d core cycles after core_rst_n rose", SWEEP_LIMIT));
      end
    end
  end

  // Resets, each at its minimum length
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    beats_expected = 0;
    awaiting_first_beat = 1'b0;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lite_reset();
    lite_rst_n = 1'b0;
    #(LITE_RESET_CYCLES * 2.0 * core_period_ns);
    lite_rst_n = 1'b1;
  endtask

  task automatic pulse_pt_reset();
    pt_rst_n = 1'b0;
    #(PT_RESET_CYCLES * PT_PERIOD_NS);
    pt_rst_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_core_reset();
      pulse_lite_reset();
      pulse_pt_reset();
    join
  endtask

  // A quarter period after a core edge, away from every core and lite edge
  task automatic core_quarter();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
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
  endtask

  // Case replay
  realtime longest_idle_start = 0;
  realtime longest_idle_end = 0;
  bit readout_hook_registers = 1'b0;
  bit readout_hook_lite_reset = 1'b0;
  bit wafer_hook_registers = 1'b0;

  bit wafer_closed = 1'b1;

  // The configuration bus then holds another channel's words when the wafer's partitions
  // start, so a partition that takes a word meant for another channel shows in its map
  // The last word written is a different initial coefficient in each wafer.
  int spare_rotation = 0;

  task automatic write_spare_channels();
    int last;

    last = spare_rotation % 3;
    spare_rotation++;
    for (int channel = 0; channel < 4; channel++)
      if (spare_channels[channel])
        for (int step = 0; step < 6; step++)
          expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'(4 * ((last + 1 + step) % 6)),
                       $urandom, RESP_OKAY, "configuration of a channel that the case leaves disabled");
  endtask

  task automatic run_case(input int sample_limit, output bit aborted);
    int reset_mark;
    logic [127:0] command;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int samples_sent;
    string where;

    reset_mark = core_reset_count;
    aborted = 1'b0;
    samples_sent = 0;
    wafer_closed = 1'b1;

    forever begin
      command = stim[stim_index];
      where = $sformatf("case %s line %0d", case_name, stim_index + 1);
      if (command[127:124] != KIND_SAMPLE)
        smp_valid_drive = 1'b0;

      case (command[127:124])
        KIND_SAMPLE: begin
          if (wafer_closed) begin
            wafer_closed = 1'b0;
            smp_valid_drive = 1'b0;
            write_spare_channels();
          end
          random_gap();
          send_sample(command[95:0], reset_mark, aborted);
          if (aborted)
            return;
          stim_index++;
          samples_sent++;
          if (wafer_hook_registers) begin
            wafer_hook_registers = 1'b0;
            smp_valid_drive = 1'b0;
            check_refused_with_wafer_open();
          end
          if (samples_sent == sample_limit)
            return;
        end

        KIND_WRITE: begin
          logic [3:0] strobes;

          strobes = command[48] ? command[47:44] : 4'hf;
          lite_write(command[39:32], command[31:0], strobes, response, completed);
          if (core_reset_count != reset_mark) begin
            aborted = 1'b1;
            return;
          end
          if (!completed)
            fail($sformatf("%s: write to 0x%02h did not complete", where, command[39:32]));
          else if (response !== command[41:40])
            fail($sformatf("%s: write 0x%08h to 0x%02h answered %0d, expected %0d",
                           where, command[31:0], command[39:32], response, command[41:40]));
          if (completed && response === RESP_OKAY)
            shadow_write(command[39:32], command[31:0], strobes);
          stim_index++;
        end

        KIND_READ: begin
          lite_read(command[39:32], data, response, completed);
          if (core_reset_count != reset_mark) begin
            aborted = 1'b1;
            return;
          end
          if (!completed)
            fail($sformatf("%s: read of 0x%02h did not complete", where, command[39:32]));
          else if (response !== command[41:40] || data !== command[31:0])
            fail($sformatf("%s: read of 0x%02h gave 0x%08h answered %0d, expected 0x%08h answered %0d",
                           where, command[39:32], data, response, command[31:0], command[41:40]));
          stim_index++;
        end

        KIND_READOUT: begin
          expect_readout(int'(command[7:0]), BEAT_CASE);
          lite_write(ADDR_CMD, 32'd1, 4'hf, response, completed);
          if (core_reset_count != reset_mark) begin
            aborted = 1'b1;
            return;
          end
          if (!completed || response !== RESP_OKAY)
            fail($sformatf("%s: readout command not accepted", where));
          if (readout_hook_registers) begin
            readout_hook_registers = 1'b0;
            check_refused_during_readout();
          end
          if (readout_hook_lite_reset) begin
            readout_hook_lite_reset = 1'b0;
            lite_reset_during_readout();
          end
          wait_readout_done(reset_mark, aborted);
          if (aborted)
            return;
          wait_sample_ready(64, where);
          wafer_closed = 1'b1;
          stim_index++;
        end

        KIND_IDLE: begin
          realtime idle_start;

          idle_start = $realtime;
          repeat (command[31:0]) begin
            @(posedge core_clk);
            if (core_reset_count != reset_mark) begin
              aborted = 1'b1;
              return;
            end
          end
          if ($realtime - idle_start > longest_idle_end - longest_idle_start) begin
            longest_idle_start = idle_start;
            longest_idle_end = $realtime;
          end
          stim_index++;
        end

        KIND_END:
          return;

        default: begin
          fail($sformatf("%s: unknown command 0x%032h", where, command));
          return;
        end
      endcase
    end
  endtask

  task automatic rewind_case();
    stim_index = 0;
    beat_index = 0;
  endtask

  task automatic check_case_complete();
    if (stim[stim_index][127:124] != KIND_END)
      fail($sformatf("case %s stopped at line %0d before its END", case_name, stim_index + 1));
    if (beats[beat_index] != BEAT_SENTINEL)
      fail($sformatf("case %s: only %0d of its beats were received", case_name, beat_index));
  endtask

  // Register access rules that the case format can't express
  task automatic check_refused_with_wafer_open();
    logic [31:0] control;
    logic [1:0] response;
    bit completed;

    expect_read(ADDR_STATUS, 32'h2, 32'h2, "wafer open");
    lite_read(ADDR_CTRL, control, response, completed);
    expect_write(ADDR_CTRL, control ^ 32'hf, RESP_SLVERR, "CTRL write with a wafer open");
    expect_read(ADDR_CTRL, control, 32'hffff_ffff, "CTRL after a refused write");
    expect_write(CHANNEL_BASE + CHANNEL_STRIDE + OFFSET_PSCALE, ~config_shadow[11], RESP_SLVERR,
                 "PSCALE write with a wafer open");
    expect_read(CHANNEL_BASE + CHANNEL_STRIDE + OFFSET_PSCALE, config_shadow[11], 32'hffff_ffff,
                "PSCALE after a refused write");
  endtask

  task automatic check_refused_during_readout();
    while (readout_beat == 0 && beats_expected > 0)
      @(posedge core_clk);
    expect_read(ADDR_STATUS, 32'h4, 32'h4, "during readout");
    expect_write(ADDR_CMD, 32'd1, RESP_SLVERR, "readout command during a readout");
    expect_write(ADDR_CTRL, config_shadow[0] ^ 32'h5, RESP_SLVERR, "CTRL write during a readout");
    expect_write(CHANNEL_BASE + 2 * CHANNEL_STRIDE, ~config_shadow[13], RESP_SLVERR,
                 "COEF_INIT0 write during a readout");
    expect_read(ADDR_CTRL, config_shadow[0], 32'hffff_ffff, "CTRL after refused writes");
    expect_read(CHANNEL_BASE + 2 * CHANNEL_STRIDE, config_shadow[13], 32'hffff_ffff,
                "COEF_INIT0 after refused writes");
  endtask

  // A write and a read offered together: the write is served first, so the read returns
  // the written value when the write was taken
  task automatic write_with_read(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    bit address_done;
    bit data_done;
    bit read_address_done;
    logic [31:0] old_value;
    int cycles;

    old_value = config_shadow[config_index(address)];
    lite_acquire();
    @(posedge lite_clk);
    s_axil_awvalid_drive = 1'b1;
    s_axil_awaddr_drive = address;
    s_axil_wvalid_drive = 1'b1;
    s_axil_wdata_drive = data;
    s_axil_wstrb_drive = 4'hf;
    s_axil_arvalid_drive = 1'b1;
    s_axil_araddr_drive = address;
    s_axil_bready_drive = 1'b1;
    s_axil_rready_drive = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    cycles = 0;
    while (!(write_done && read_done) && cycles < LITE_TIMEOUT) begin
      @(posedge lite_clk);
      cycles++;
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid_drive = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid_drive = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_done = 1'b1;
        s_axil_arvalid_drive = 1'b0;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_done = 1'b1;
        write_response = s_axil_bresp;
        s_axil_bready_drive = 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        read_response = s_axil_rresp;
        read_data = s_axil_rdata;
        s_axil_rready_drive = 1'b0;
      end
    end
    lite_lock = 1'b0;

    if (!(write_done && read_done))
      fail("a write and a read offered together did not both complete");
    else if (read_response !== RESP_OKAY)
      fail($sformatf("read offered with a write answered %0d", read_response));
    else if (write_response === RESP_OKAY && read_data !== data)
      fail($sformatf("read offered with a write returned 0x%08h, not the written 0x%08h", read_data, data));
    else if (write_response !== RESP_OKAY && read_data !== old_value)
      fail($sformatf("read offered with a refused write returned 0x%08h, not 0x%08h", read_data, old_value));
    if (write_done && write_response === RESP_OKAY)
      shadow_write(address, data, 4'hf);
  endtask

  // With PSCALE a NaN, the covariance and so every refit result is NaN, which converts to
  // coefficient 0: COEF_CUR leaves the initial set for zeros at index 512 of the second ring
  task automatic refit_with_nan_scale();
    bit aborted;
    logic [15:0] angle;
    logic [7:0] base;

    expect_write(ADDR_CTRL, 32'hf, RESP_OKAY, "NaN refit");
    for (int channel = 0; channel < 4; channel++) begin
      base = CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel);
      expect_write(base, 32'h0001_2000 + 32'(channel), RESP_OKAY, "NaN refit");
      expect_write(base + 8'h04, 32'hffff_f000 - 32'(channel), RESP_OKAY, "NaN refit");
      expect_write(base + OFFSET_PSCALE, 32'h7fc0_0000, RESP_OKAY, "NaN refit");
    end

    // A ring of 600 samples, then 520 samples of the next
    angle = 16'd0;
    for (int sample = 0; sample < 1120; sample++) begin
      angle = sample == 600 ? 16'd10 : angle + 16'd50;
      send_sample({$urandom, $urandom, angle, 16'($urandom)}, core_reset_count, aborted);
    end
    smp_valid_drive = 1'b0;
    repeat (100)
      @(posedge core_clk);

    expect_read(ADDR_RING_COUNT, 32'd1, 32'hffff_ffff, "NaN refit");
    for (int channel = 0; channel < 4; channel++)
      for (int word = 0; word < 4; word++)
        expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h18 + 8'(4 * word), 32'd0, 32'hffff_ffff,
                    $sformatf("COEF_CUR%0d of channel %0d after a refit with a NaN PSCALE", word, channel));
    start_frame_readout(4'hf);
    wait_readout_done(core_reset_count, aborted);
    wait_sample_ready(64, "NaN refit");
  endtask

  // Lite reset alone while beats flow: a read is cut short, the configuration stays,
  // and a read in the first lite cycle after the reset works
  task automatic lite_reset_during_readout();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    while (readout_beat < 100 && beats_expected > 0)
      @(posedge core_clk);
    fork
      lite_read(CHANNEL_BASE + OFFSET_PSCALE, data, response, completed);
      begin
        @(posedge lite_clk);
        repeat (2)
          @(posedge core_clk);
        #(core_period_ns / 4.0);
        pulse_lite_reset();
      end
    join
    if (completed && (response !== RESP_OKAY || data !== config_shadow[5]))
      fail("read completed across a lite reset with wrong data");
    lite_start_now = 1'b1;
    expect_read(ADDR_CTRL, config_shadow[0], 32'hffff_ffff, "first access after a lite reset");
    check_configuration("configuration after a lite reset");
    if (beats_expected == 0)
      fail("readout ended before the lite reset test finished; the test did not run mid-traffic");
  endtask

  // Random traffic for a random start state
  logic [15:0] random_angle = '0;

  task automatic random_configuration();
    expect_write(ADDR_CTRL, 32'hf, RESP_OKAY, "random configuration");
    for (int index = 1; index < CONFIG_WORDS; index++)
      expect_write(config_address(index), $urandom, RESP_OKAY, "random configuration");
  endtask

  task automatic random_samples(input int count, input int reset_mark, output bit aborted);
    aborted = 1'b0;
    for (int sample = 0; sample < count; sample++) begin
      random_gap();
      random_angle += 16'($urandom_range(0, 200));
      send_sample({$urandom, $urandom, random_angle, 16'($urandom)}, reset_mark, aborted);
      if (aborted) begin
        smp_valid_drive = 1'b0;
        return;
      end
    end
    smp_valid_drive = 1'b0;
  endtask

  task automatic start_frame_readout(input logic [3:0] enables);
    logic [1:0] response;
    bit completed;

    frame_enables = enables;
    expect_readout(1 + $countones(enables), BEAT_FRAME);
    lite_write(ADDR_CMD, 32'd1, 4'hf, response, completed);
    if (!completed || response !== RESP_OKAY)
      fail("readout command refused in random traffic");
  endtask

  // A radius-0 sample held from the reset on is taken in the first cycle smp_ready is high,
  // and the coverage readout shows its weight at the map centre and zero elsewhere
  logic [95:0] held_sample = '0;

  task automatic hold_centre_sample();
    held_sample = {64'h1234_5678_9abc_def0, 16'($urandom), 16'd0};
    smp_valid_drive = 1'b1;
    smp_data_drive = held_sample;
  endtask

  task automatic centre_sample_after_reset(input string context_text);
    bit aborted;

    if (!core_rst_n)
      @(posedge core_rst_n);
    send_sample(held_sample, core_reset_count, aborted);
    smp_valid_drive = 1'b0;
    expect_read(ADDR_SAMPLE_COUNT, 32'd1, 32'hffff_ffff, context_text);
    expect_read(ADDR_STATUS, 32'h2, 32'h7, context_text);
    centre_value = CENTRE_WEIGHT;
    expect_readout(1, BEAT_CENTRE);
    expect_write(ADDR_CMD, 32'd1, RESP_OKAY, context_text);
    wait_readout_done(core_reset_count, aborted);
    wait_sample_ready(64, context_text);
    expect_read(ADDR_STATUS, 32'h0, 32'h7, context_text);
  endtask

  task automatic wait_sweep_end(input string context_text);
    wait_sample_ready(SWEEP_LIMIT + 20, context_text);
  endtask

  // Resets in every cycle of a register transfer
  localparam logic [7:0] SWEEP_TARGET = 8'hA4;

  int transfer_cycles = 0;

  task automatic measure_transfer();
    logic [1:0] response;
    bit completed;
    longint start;

    start = core_cycle;
    lite_write(SWEEP_TARGET, 32'h0bad_f00d, 4'hf, response, completed);
    transfer_cycles = int'(core_cycle - start);
    config_shadow[config_index(SWEEP_TARGET)] = 32'h0bad_f00d;
    $display("a register write takes %0d core cycles from the call to its response", transfer_cycles);
  endtask

  task automatic reset_in_transfer(input bit core_domain, input bit read, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int target;
    string where;

    target = config_index(SWEEP_TARGET);
    old_value = config_shadow[target];
    new_value = old_value ^ {4{8'h5a + 8'(offset)}};
    where = $sformatf("%s reset %0d core cycles into a register %s",
                      core_domain ? "core" : "lite", offset, read ? "read" : "write");

    fork
      if (read)
        lite_read(SWEEP_TARGET, data, response, completed);
      else
        lite_write(SWEEP_TARGET, new_value, 4'hf, response, completed);
      begin
        @(posedge lite_clk);
        repeat (offset)
          @(posedge core_clk);
        #(core_period_ns / 4.0);
        if (core_domain)
          pulse_core_reset();
        else
          pulse_lite_reset();
      end
    join

    if (core_domain) begin
      // A transfer that waits across a core reset is answered, with SLVERR and read data 0
      // if the core had not served it
      if (!completed)
        fail($sformatf("%s: no response", where));
      else if (response === RESP_SLVERR && read && data !== 32'd0)
        fail($sformatf("%s: SLVERR with read data 0x%08h", where, data));
      else if (response === RESP_OKAY && read && data !== old_value && data !== config_default(target))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", where, data, old_value));
      else if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("%s: response %0d", where, response));
      wait_sweep_end(where);
      reset_shadow();
      check_configuration(where);
    end else begin
      if (completed && read && (response !== RESP_OKAY || data !== old_value))
        fail($sformatf("%s: read 0x%08h answered %0d, expected 0x%08h", where, data, response, old_value));
      lite_start_now = 1'b1;
      lite_read(SWEEP_TARGET, data, response, completed);
      if (!completed || response !== RESP_OKAY)
        fail($sformatf("%s: first read after the reset failed", where));
      else if (read && data !== old_value)
        fail($sformatf("%s: a read changed the register to 0x%08h", where, data));
      else if (!read && data !== old_value && data !== new_value)
        fail($sformatf("%s: register holds 0x%08h, neither the old 0x%08h nor the written 0x%08h",
                       where, data, old_value, new_value));
      else
        config_shadow[target] = data;
      check_configuration(where);
    end
  endtask

  // Core resets inside a refit and inside the background pipeline. Each trial opens a wafer
  // with one configuration and one fixed sample stream, so every trial must read the same
  // COEF_CUR as the first, which starts from a reset with nothing in flight.
  localparam int REFIT_RESET_STEP = 5;
  localparam int REFIT_RESET_SPAN = 180;
  localparam logic [31:0] REFIT_LAMBDAS [4] = '{32'h3f73_3333, 32'h3f80_0000, 32'h3f66_6666, 32'h3f7a_e148};
  localparam logic [31:0] REFIT_PSCALES [4] = '{32'h447a_0000, 32'h4120_0000, 32'h47c3_5000, 32'h42c8_0000};

  logic [31:0] refit_reference [16];

  function automatic logic [95:0] refit_stream_sample(input int index);
    logic [15:0] angle;
    logic [15:0] radius;
    logic [63:0] hazes;

    // rings of 600 samples, each a full turn from a small angle
    angle = 16'((index % 600) * 109 + 7);
    radius = 16'(1000 + index * 37);
    for (int channel = 0; channel < 4; channel++)
      hazes[16 * channel +: 16] = 16'(2000 + 3 * channel * (index % 600) + ((index * (channel + 3) * 7919) % 977));
    return {hazes, angle, radius};
  endfunction

  task automatic refit_reset_trial(input int trial, input int offset);
    bit aborted;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    string where;

    where = trial == 0 ? "refit with no reset in flight" : $sformatf("refit after a core reset %0d cycles after a ring start", offset);
    wait_sweep_end(where);
    reset_shadow();
    expect_write(ADDR_CTRL, 32'hf, RESP_OKAY, where);
    for (int channel = 0; channel < 4; channel++) begin
      expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel), 32'h0080_0000 + 32'h0011_0000 * 32'(channel),
                   RESP_OKAY, where);
      expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h04, 32'hfff0_0000 + 32'h0003_3000 * 32'(channel),
                   RESP_OKAY, where);
      expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + OFFSET_PSCALE, REFIT_PSCALES[channel], RESP_OKAY, where);
      expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + OFFSET_LAMBDA, REFIT_LAMBDAS[channel], RESP_OKAY, where);
    end

    // Two rings, then the first refit's set from index 512 of the second
    for (int index = 0; index < 1150; index++)
      send_sample(refit_stream_sample(index), core_reset_count, aborted);
    smp_valid_drive = 1'b0;
    repeat (100)
      @(posedge core_clk);
    for (int word = 0; word < 16; word++) begin
      lite_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(word / 4) + 8'h18 + 8'(4 * (word % 4)), data, response, completed);
      if (trial == 0)
        refit_reference[word] = data;
      else if (!completed || response !== RESP_OKAY || data !== refit_reference[word])
        fail($sformatf("%s: COEF_CUR%0d of channel %0d is 0x%08h, 0x%08h without the reset", where, word % 4,
                       word / 4, data, refit_reference[word]));
    end

    // The next ring start, then the reset while its refit runs
    for (int index = 1150; index <= 1200; index++)
      send_sample(refit_stream_sample(index), core_reset_count, aborted);
    for (int index = 1201; index <= 1200 + offset; index++)
      send_sample(refit_stream_sample(index), core_reset_count, aborted);
    smp_valid_drive = 1'b0;
    pulse_core_reset();
  endtask

  task automatic refit_resets();
    pulse_core_reset();
    refit_reset_trial(0, 0);
    for (int offset = 0; offset <= REFIT_RESET_SPAN; offset += REFIT_RESET_STEP)
      refit_reset_trial(1 + offset / REFIT_RESET_STEP, offset);
    refit_reset_trial(REFIT_RESET_SPAN, 0);
    wait_sweep_end("after the refit resets");
    reset_shadow();
    check_configuration("after the refit resets");
  endtask

  // A read, then a write one lite cycle later that waits behind it, and a core reset while the
  // read is served: the core never acknowledges the write, which must be answered with SLVERR
  task automatic write_behind_read_across_core_reset(input int offset);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    int cycles;
    string where;

    where = $sformatf("core reset %0d core cycles after a write taken behind a read", offset);
    expect_write(SWEEP_TARGET, 32'h1234_abcd, RESP_OKAY, "write before a reset");
    lite_acquire();
    @(posedge lite_clk);
    s_axil_arvalid_drive = 1'b1;
    s_axil_araddr_drive = ADDR_CTRL;
    s_axil_rready_drive = 1'b1;
    @(posedge lite_clk);
    s_axil_awvalid_drive = 1'b1;
    s_axil_awaddr_drive = SWEEP_TARGET;
    s_axil_wvalid_drive = 1'b1;
    s_axil_wdata_drive = 32'h5555_aaaa;
    s_axil_wstrb_drive = 4'hf;
    s_axil_bready_drive = 1'b1;
    if (s_axil_arvalid && s_axil_arready)
      s_axil_arvalid_drive = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    cycles = 0;
    fork
      while (!(write_done && read_done) && cycles < LITE_TIMEOUT) begin
        @(posedge lite_clk);
        cycles++;
        if (s_axil_arvalid && s_axil_arready)
          s_axil_arvalid_drive = 1'b0;
        if (s_axil_awvalid && s_axil_awready)
          s_axil_awvalid_drive = 1'b0;
        if (s_axil_wvalid && s_axil_wready)
          s_axil_wvalid_drive = 1'b0;
        if (s_axil_bvalid && s_axil_bready) begin
          write_done = 1'b1;
          write_response = s_axil_bresp;
          s_axil_bready_drive = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          read_done = 1'b1;
          read_response = s_axil_rresp;
          read_data = s_axil_rdata;
          s_axil_rready_drive = 1'b0;
        end
      end
      begin
        @(posedge lite_clk);
        repeat (offset)
          @(posedge core_clk);
        #(core_period_ns / 4.0);
        pulse_core_reset();
      end
    join
    lite_lock = 1'b0;

    if (!(write_done && read_done))
      fail($sformatf("%s: the write or the read got no response", where));
    else begin
      if (write_response !== RESP_SLVERR)
        fail($sformatf("%s: write answered %0d, expected SLVERR", where, write_response));
      if (read_response === RESP_SLVERR && read_data !== 32'd0)
        fail($sformatf("%s: read answered SLVERR with data 0x%08h", where, read_data));
      if (read_response === RESP_OKAY && read_data !== config_shadow[0] && read_data !== 32'd0)
        fail($sformatf("%s: read 0x%08h from CTRL", where, read_data));
    end
    wait_sweep_end(where);
    reset_shadow();
    expect_read(SWEEP_TARGET, 32'd0, 32'hffff_ffff, where);
  endtask

  task automatic sweep_transfer_resets();
    lite_skew = 1'b0;
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_write(config_address(index), index == 0 ? 32'h5 : 32'h1111_1111 * index + 32'h0102_0304,
                   RESP_OKAY, "distinct configuration");
    measure_transfer();
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset <= transfer_cycles + 2; offset++)
        reset_in_transfer(kind >= 2, kind[0], offset);
  endtask

  // Unmapped words read 0 and refuse writes, also once the coefficients have moved
  task automatic check_unmapped();
    for (logic [7:0] address = 8'h18; address < CHANNEL_BASE; address += 4)
      expect_read(address, 32'd0, 32'hffff_ffff, "unmapped word");
    for (int channel = 0; channel < 4; channel++) begin
      expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h28, 32'd0, 32'hffff_ffff, "unmapped word");
      expect_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h2c, 32'd0, 32'hffff_ffff, "unmapped word");
    end
    expect_write(8'h18, 32'hffff_ffff, RESP_SLVERR, "write to an unmapped word");
    expect_write(CHANNEL_BASE + 8'h28, 32'hffff_ffff, RESP_SLVERR, "write to an unmapped word");
    expect_read(8'h18, 32'd0, 32'hffff_ffff, "unmapped word after a write");
    expect_read(CHANNEL_BASE + 8'h28, 32'd0, 32'hffff_ffff, "unmapped word after a write");
  endtask

  // Four partitions with one configuration and one haze must give four equal maps and
  // coefficient sets. Rings of varied length, radius and haze drive the refit's arithmetic
  // through a wide range, and the result needs no reference model.
  localparam logic [31:0] PSCALE_CHOICES [4] = '{32'h4120_0000, 32'h447a_0000, 32'h47c3_5000, 32'h3f00_0000};
  localparam logic [31:0] LAMBDA_CHOICES [4] = '{32'h3f80_0000, 32'h3f73_3333, 32'h3f66_6666, 32'h3f7d_70a4};

  task automatic run_partitions();
    bit aborted;
    logic [31:0] words [6];
    logic [31:0] current [4];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int length;
    int profile;
    logic [15:0] radius;
    logic [15:0] haze;
    logic [15:0] angle;

    wait_sweep_end("power-up");
    for (int wafer = 0; wafer < 2; wafer++) begin
      // Initial coefficients of random sign and size, from a few units up to 2^28
      for (int word = 0; word < 4; word++) begin
        int size;

        size = $urandom_range(1, 28);
        words[word] = 32'($urandom) & ((32'd1 << size) - 32'd1);
        if ($urandom_range(1) == 1)
          words[word] = -words[word];
      end
      words[4] = PSCALE_CHOICES[$urandom_range(3)];
      words[5] = LAMBDA_CHOICES[$urandom_range(3)];
      expect_write(ADDR_CTRL, 32'hf, RESP_OKAY, "partitions");
      for (int channel = 0; channel < 4; channel++)
        for (int word = 0; word < 6; word++)
          expect_write(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'(4 * word), words[word], RESP_OKAY,
                       "partitions");

      for (int ring = 0; ring < 12; ring++) begin
        length = $urandom_range(512, 700);
        profile = $urandom_range(5);

        // One long ring near full scale takes the ring sums past 2^27
        if (ring == 5) begin
          length = $urandom_range(2100, 3000);
          profile = 2;
        end
        radius = 16'($urandom);
        for (int sample = 0; sample < length; sample++) begin
          angle = 16'(sample * (65000 / length));
          case (profile)
            0: begin
              radius = 16'($urandom);
              haze = 16'($urandom);
            end
            1: begin
              radius = 16'($urandom_range(0, 3));
              haze = 16'($urandom_range(0, 7));
            end
            2: begin
              radius = 16'($urandom_range(65000, 65535));
              haze = 16'($urandom_range(60000, 65535));
            end
            3: begin
              radius = radius + 16'($urandom_range(0, 40));
              haze = 16'(radius / 2 + $urandom_range(0, 255));
            end
            4: begin
              radius = 16'($urandom_range(0, 1) * 65535);
              haze = 16'($urandom_range(0, 1) * 65535);
            end
            default: begin
              radius = 16'($urandom_range(0, 99) == 0);
              haze = 16'($urandom_range(0, 99) == 0);
            end
          endcase
          send_sample({haze, haze, haze, haze, angle, radius}, core_reset_count, aborted);
        end
      end
      smp_valid_drive = 1'b0;
      repeat (600)
        @(posedge core_clk);

      for (int word = 0; word < 4; word++) begin
        for (int channel = 0; channel < 4; channel++) begin
          lite_read(CHANNEL_BASE + CHANNEL_STRIDE * 8'(channel) + 8'h18 + 8'(4 * word), data, response, completed);
          current[channel] = data;
        end
        for (int channel = 1; channel < 4; channel++)
          if (current[channel] !== current[0])
            fail($sformatf("COEF_CUR%0d of channel %0d is 0x%08h, channel 0 has 0x%08h", word, channel,
                           current[channel], current[0]));
      end

      frame_enables = 4'hf;
      expect_readout(5, BEAT_MIRROR);
      expect_write(ADDR_CMD, 32'd1, RESP_OKAY, "partitions");
      wait_readout_done(core_reset_count, aborted);
      wait_sample_ready(64, "partitions");
    end
  endtask

  // Runs
  task automatic run_replay();
    bit aborted;

    wait_sweep_end("power-up");
    run_case(-1, aborted);
    check_case_complete();
    check_unmapped();
  endtask

  task automatic run_registers();
    bit aborted;

    // Accesses during the clear sweep
    // Every partition sweeps its banks too, so STATUS shows them busy beside the sweep itself
    expect_read(ADDR_STATUS, 32'h9, 32'hffff_ffff, "sweep");
    expect_write(ADDR_CTRL, 32'h3, RESP_SLVERR, "CTRL write during the sweep");
    expect_write(ADDR_CMD, 32'h1, RESP_SLVERR, "readout command during the sweep");
    expect_write(CHANNEL_BASE + OFFSET_LAMBDA, 32'h3f00_0000, RESP_SLVERR, "LAMBDA write during the sweep");
    expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL read during the sweep");
    if (smp_ready)
      fail("the sweep checks ran after smp_ready rose, so not during the sweep");
    wait_sweep_end("power-up");
    expect_read(ADDR_STATUS, 32'h0, 32'h1, "after the sweep");
    check_configuration("after refused writes in the sweep");

    wafer_hook_registers = 1'b1;
    readout_hook_registers = 1'b1;
    run_case(-1, aborted);
    check_case_complete();
    if (wafer_hook_registers || readout_hook_registers)
      fail("the registers case has no wafer or no readout for the access rule checks");

    write_with_read(CHANNEL_BASE + 3 * CHANNEL_STRIDE + 8'h0c, 32'ha5c3_5a3c);
    write_with_read(ADDR_CTRL, 32'h9);
    check_configuration("after writes and reads offered together");
    refit_with_nan_scale();
  endtask

  task automatic run_resets();
    bit aborted;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    wait_sweep_end("power-up");

    // All three resets together from a random state, mid-readout
    random_configuration();
    random_samples(2500, core_reset_count, aborted);
    start_frame_readout(4'hf);
    while (readout_beat < 700)
      @(posedge core_clk);
    fork
      lite_read(ADDR_STATUS, data, response, completed);
      begin
        @(posedge lite_clk);
        @(posedge core_clk);
        #(core_period_ns / 4.0);
        hold_centre_sample();
        pulse_all_resets();
      end
    join
    reset_shadow();
    lite_start_now = 1'b1;
    fork
      centre_sample_after_reset("first sample after all resets");
      expect_read(ADDR_CTRL, 32'd0, 32'hffff_ffff, "first access after all resets");
    join
    check_configuration("after all resets");

    // Core reset alone while samples flow and a register read waits
    random_configuration();
    fork
      random_samples(3000, core_reset_count, aborted);
      begin
        repeat (1500)
          @(posedge core_clk);
        fork
          lite_read(CHANNEL_BASE + 3 * CHANNEL_STRIDE + OFFSET_LAMBDA, data, response, completed);
          begin
            @(posedge lite_clk);
            repeat (2)
              @(posedge core_clk);
            #(core_period_ns / 4.0);
            pulse_core_reset();
            lite_start_now = 1'b1;
            expect_write(ADDR_CTRL, 32'h5, RESP_SLVERR, "first write after a core reset, in the sweep");
            expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "first read after a core reset, in the sweep");
          end
        join
        if (!completed || (response === RESP_SLVERR && data !== 32'd0))
          fail("read across a core reset: no response, or SLVERR with data");
        else if (response === RESP_OKAY && data !== config_shadow[24] && data !== LAMBDA_DEFAULT)
          fail("read across a core reset: wrong data");
      end
    join
    if (!aborted)
      fail("samples ended before the core reset; the test did not run mid-traffic");
    smp_valid_drive = 1'b0;
    reset_shadow();
    wait_sweep_end("core reset alone");
    check_configuration("after a core reset alone");
    check_counters_cleared("after a core reset alone");

    // The case from a clean state, with a pass-through reset mid-samples and a lite reset mid-readout
    fork
      begin
        readout_hook_lite_reset = 1'b1;
        run_case(-1, aborted);
        check_case_complete();
      end
      begin
        longint mark;

        mark = accepted_samples;
        wait (accepted_samples >= mark + 200);
        @(negedge pt_clk);
        #1;
        pulse_pt_reset();
      end
    join

    // Core reset alone mid-readout, then a sample in the first ready cycle
    random_configuration();
    random_samples(2000, core_reset_count, aborted);
    start_frame_readout(4'hf);
    while (readout_beat < 3000)
      @(posedge core_clk);
    core_quarter();
    hold_centre_sample();
    pulse_core_reset();
    reset_shadow();
    centre_sample_after_reset("first sample after a core reset mid-readout");
    check_configuration("after a core reset mid-readout");

    // Each reset in each cycle of a register write and read
    sweep_transfer_resets();
    for (int offset = 0; offset < 4; offset++)
      write_behind_read_across_core_reset(offset);

    // Core resets across a refit
    refit_resets();
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "resets": case_name = "edges";
      "readout_backpressure": case_name = "workload";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));

    case (test_name)
      "workload", "two_channel", "idle", "rings", "overflow", "refits": begin
        gap_percent = 0;
        ready_mode = READY_ALWAYS;
      end
      "readout_backpressure": begin
        gap_percent = 15;
        ready_mode = READY_PATTERNS;
        response_delays = 1'b1;
      end
      "registers", "edges", "resets", "partitions": begin
        gap_percent = 10;
        ready_mode = READY_RANDOM;
        response_delays = 1'b1;
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    lite_skew = response_delays;
    reset_shadow();
    if (test_name != "partitions")
      load_case();
    if (test_name == "resets")
      watchdog_cycles += 3 * watchdog_cycles + 300000;
    power_up();

    case (test_name)
      "registers": run_registers();
      "resets": run_resets();
      "partitions": run_partitions();
      default: run_replay();
    endcase

    repeat (20)
      @(posedge core_clk);
    if (span_cycles > 0 && gap_percent == 0)
      $display("FIGURE samples_per_cycle %0.3f", real'(span_samples) / real'(span_cycles));
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", span_cycles);
      $display("FIGURE readout_latency_cycles %0d", readout_latency);
    end
    // Windows for the power runs: the longest stretch of samples, and the longest idle command
    if (longest_burst > 0 && (test_name == "workload" || test_name == "two_channel")) begin
      $display("FIGURE accumulate_start_ns %0.1f", longest_burst_start);
      $display("FIGURE accumulate_end_ns %0.1f", longest_burst_end);
    end
    if (longest_idle_end > longest_idle_start && test_name == "idle") begin
      $display("FIGURE idle_start_ns %0.1f", longest_idle_start);
      $display("FIGURE idle_end_ns %0.1f", longest_idle_end);
    end
    $display("run %s: %0d samples accepted, %0d case beats received in %0d core cycles; longest register response %0d lite cycles",
             test_name, accepted_samples, beat_index, core_cycle,
             longest_write_wait > longest_read_wait ? longest_write_wait : longest_read_wait);
    finish_run();
  end

endmodule
