// Core resets against the AXI4-Lite slave of hma_top, at its ports
module hma_lite_reset_tb;
  import hma_tb_pkg::*;

  // Clocks
  localparam real PT_PERIOD_NS = 8.0;
  localparam real PT_FIRST_EDGE_NS = 3.3;

  real core_period_ns = 8.6956;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk = 1'b0;

  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  // Inputs change a little after the edge that launches them, so that no flop can see
  // the new value on that same edge whatever order the simulator takes
  localparam real DRIVE_DELAY_NS = 0.5;

  // An output of the slave may change only this long after a lite_clk rising edge, which
  // leaves room for the clock-to-output delay of a netlist
  localparam real OUTPUT_WINDOW_NS = 2.0;

  // Ports
  logic smp_valid_drive = 1'b0;
  wire smp_valid;
  logic smp_ready;
  logic [95:0] smp_data_drive = '0;
  wire [95:0] smp_data;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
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

  logic [191:0] pt_out;
  logic [21:0] scan_out;

  assign #DRIVE_DELAY_NS smp_valid = smp_valid_drive;
  assign #DRIVE_DELAY_NS smp_data = smp_data_drive;
  assign #DRIVE_DELAY_NS s_axil_awvalid = s_axil_awvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_awaddr = s_axil_awaddr_drive;
  assign #DRIVE_DELAY_NS s_axil_wvalid = s_axil_wvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_wdata = s_axil_wdata_drive;
  assign #DRIVE_DELAY_NS s_axil_wstrb = s_axil_wstrb_drive;
  assign #DRIVE_DELAY_NS s_axil_bready = s_axil_bready_drive;
  assign #DRIVE_DELAY_NS s_axil_arvalid = s_axil_arvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_araddr = s_axil_araddr_drive;
  assign #DRIVE_DELAY_NS s_axil_rready = s_axil_rready_drive;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // Core and lite clocks. The time of each lite rising edge is noted before the edge, so a
  // change that the edge causes always finds it.
  realtime lite_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (!lite_clk)
        lite_rise_time = $realtime;
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(PT_FIRST_EDGE_NS);
    forever begin
      pt_clk = 1'b1;
      #(PT_PERIOD_NS / 2.0);
      pt_clk = 1'b0;
      #(PT_PERIOD_NS / 2.0);
    end
  end

  // Failures
  string test_name = "";
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;

  int timing_error_count = 0;
  string first_other_error = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count - timing_error_count == 1)
      first_other_error = message;
    if (error_count - timing_error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Output changes between edges are counted apart, so that they do not hide the other errors
  function automatic void fail_timing(input string message);
    timing_error_count++;
    if (timing_error_count <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count == 1)
      first_error = message;
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (timing_error_count > 0 && error_count > timing_error_count)
        $display("first error other than an output change between lite edges: %s", first_other_error);
      $display("BENCH FAIL: %s (%0d errors, %0d of them output changes between lite edges)", first_error,
               error_count, timing_error_count);
      $fatal(1, "testbench checks failed");
    end
  endtask

  // Watchdog
  localparam longint WATCHDOG_CORE_CYCLES = 300000;

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= WATCHDOG_CORE_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", WATCHDOG_CORE_CYCLES));
      finish_run();
    end
  end

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      2'b11: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // Outputs change only at lite_clk rising edges
  bit checks_on = 1'b0;

  wire [40:0] lite_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                              s_axil_rvalid, s_axil_rresp, s_axil_rdata};
  logic [40:0] lite_outputs_before = '0;

  function automatic string changed_outputs(input logic [40:0] previous, input logic [40:0] current);
    string names;
    logic [40:0] changed;

    changed = previous ^ current;
    names = "";
    if (changed[40]) names = {names, " s_axil_awready"};
    if (changed[39]) names = {names, " s_axil_wready"};
    if (changed[38]) names = {names, " s_axil_arready"};
    if (changed[37]) names = {names, " s_axil_bvalid"};
    if (|changed[36:35]) names = {names, " s_axil_bresp"};
    if (changed[34]) names = {names, " s_axil_rvalid"};
    if (|changed[33:32]) names = {names, " s_axil_rresp"};
    if (|changed[31:0]) names = {names, " s_axil_rdata"};
    return names.substr(1, names.len() - 1);
  endfunction

  always @(lite_outputs) begin
    if (checks_on && $realtime - lite_rise_time > OUTPUT_WINDOW_NS)
      fail_timing($sformatf("%s changed %0.3f ns after the last lite_clk rising edge (core_rst_n %b)",
                            changed_outputs(lite_outputs_before, lite_outputs), $realtime - lite_rise_time,
                            core_rst_n));
    lite_outputs_before = lite_outputs;
  end

  a_write_response_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");

  a_read_data_hold: assert property (@(posedge lite_clk) disable iff (!lite_rst_n)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil_rvalid dropped or read data changed before s_axil_rready");

  // Handshakes and responses at every lite edge. An item taken while core_rst_n is low may be
  // taken only at the first two lite edges after the fall, and is answered with SLVERR and read
  // data 0.
  int edges_in_reset = 0;
  bit address_in_reset [$];
  bit data_in_reset [$];
  bit write_in_reset [$];
  bit read_in_reset [$];
  int taken_at_edge [1:2] = '{0, 0};

  // In a readies trial the held reads are of ID and the held writes of PSCALE, so an item taken
  // after the release is judged as the clear sweep serves it
  bit trial_running = 1'b0;

  function automatic void note_handshake(input string channel);
    if (core_rst_n)
      return;
    if (edges_in_reset >= 3)
      fail($sformatf("%s handshake at lite edge %0d after core_rst_n fell, with core_rst_n still low",
                     channel, edges_in_reset));
    else
      taken_at_edge[edges_in_reset]++;
  endfunction

  always @(posedge lite_clk) begin
    if (checks_on) begin
      if (!core_rst_n)
        edges_in_reset++;
      else
        edges_in_reset = 0;

      // Responses first, so that an item taken at this edge is not mistaken for the one answered
      if (s_axil_bvalid && s_axil_bready) begin
        if (write_in_reset.size() == 0) begin
          fail($sformatf("write response %s without a write", response_name(s_axil_bresp)));
        end else if (write_in_reset.pop_front()) begin
          if (s_axil_bresp !== RESP_SLVERR)
            fail($sformatf("write taken while core_rst_n was low answered %s, expected SLVERR",
                           response_name(s_axil_bresp)));
        end else if (trial_running && s_axil_bresp !== RESP_SLVERR) begin
          fail($sformatf("PSCALE write taken after the release answered %s, expected SLVERR in the clear sweep",
                         response_name(s_axil_bresp)));
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (read_in_reset.size() == 0) begin
          fail($sformatf("read response %s 0x%08h without a read", response_name(s_axil_rresp), s_axil_rdata));
        end else if (read_in_reset.pop_front()) begin
          if (s_axil_rresp !== RESP_SLVERR || s_axil_rdata !== 32'd0)
            fail($sformatf("read taken while core_rst_n was low answered %s 0x%08h, expected SLVERR 0x00000000",
                           response_name(s_axil_rresp), s_axil_rdata));
        end else if (trial_running && (s_axil_rresp !== RESP_OKAY || s_axil_rdata !== ID_VALUE)) begin
          fail($sformatf("ID read taken after the release answered %s 0x%08h, expected OKAY 0x%08h",
                         response_name(s_axil_rresp), s_axil_rdata, ID_VALUE));
        end
      end

      if (s_axil_awvalid && s_axil_awready) begin
        note_handshake("write address");
        address_in_reset.push_back(!core_rst_n);
      end
      if (s_axil_wvalid && s_axil_wready) begin
        note_handshake("write data");
        data_in_reset.push_back(!core_rst_n);
      end
      while (address_in_reset.size() > 0 && data_in_reset.size() > 0)
        write_in_reset.push_back(address_in_reset.pop_front() | data_in_reset.pop_front());
      if (s_axil_arvalid && s_axil_arready) begin
        note_handshake("read address");
        read_in_reset.push_back(!core_rst_n);
      end
    end
  end

  // Register port master, one access at a time
  localparam int LITE_TIMEOUT = 64;

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    cycles = 0;
    @(posedge lite_clk);
    s_axil_arvalid_drive = 1'b1;
    s_axil_araddr_drive = address;
    s_axil_rready_drive = 1'b1;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted within %0d lite cycles", address, LITE_TIMEOUT));
        s_axil_arvalid_drive = 1'b0;
        s_axil_rready_drive = 1'b0;
        data = 'x;
        response = 'x;
        return;
      end
    end while (!(s_axil_arvalid && s_axil_arready));
    s_axil_arvalid_drive = 1'b0;

    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("no read data for 0x%02h within %0d lite cycles", address, LITE_TIMEOUT));
        s_axil_rready_drive = 1'b0;
        data = 'x;
        response = 'x;
        return;
      end
    end while (!(s_axil_rvalid && s_axil_rready));
    data = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready_drive = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    logic [1:0] response;

    lite_read(address, data, response);
    if (response !== RESP_OKAY || data !== expected)
      fail($sformatf("%s: read of 0x%02h gave %s 0x%08h, expected OKAY 0x%08h", context_text, address,
                     response_name(response), data, expected));
  endtask

  // Master that keeps a read or a write offered. While holding is set it offers the next item
  // as soon as one is taken, and once it is cleared it stops after the next item is taken.
  bit holding = 1'b0;

  task automatic hold_reads(input logic [7:0] address);
    int taken;
    int answered;
    int cycles;

    taken = 0;
    answered = 0;
    cycles = 0;
    s_axil_araddr_drive = address;
    s_axil_arvalid_drive = 1'b1;
    s_axil_rready_drive = 1'b1;
    while (s_axil_arvalid_drive || answered < taken) begin
      @(posedge lite_clk);
      if (s_axil_rvalid && s_axil_rready)
        answered++;
      if (s_axil_arvalid && s_axil_arready) begin
        taken++;
        cycles = 0;
        if (!holding)
          s_axil_arvalid_drive = 1'b0;
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("held read: %0d lite cycles without progress (%0d taken, %0d answered)",
                       LITE_TIMEOUT, taken, answered));
        s_axil_arvalid_drive = 1'b0;
        break;
      end
    end
    s_axil_rready_drive = 1'b0;
  endtask

  task automatic hold_writes(input logic [7:0] address, input logic [31:0] data);
    int taken;
    int answered;
    int cycles;
    bit address_done;
    bit data_done;

    taken = 0;
    answered = 0;
    cycles = 0;
    s_axil_awaddr_drive = address;
    s_axil_wdata_drive = data;
    s_axil_wstrb_drive = 4'hF;
    s_axil_awvalid_drive = 1'b1;
    s_axil_wvalid_drive = 1'b1;
    s_axil_bready_drive = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (s_axil_awvalid_drive || s_axil_wvalid_drive || answered < taken) begin
      @(posedge lite_clk);
      if (s_axil_bvalid && s_axil_bready)
        answered++;
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid_drive = 1'b0;
        cycles = 0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid_drive = 1'b0;
        cycles = 0;
      end
      if (address_done && data_done) begin
        taken++;
        address_done = 1'b0;
        data_done = 1'b0;
        if (holding) begin
          s_axil_awvalid_drive = 1'b1;
          s_axil_wvalid_drive = 1'b1;
        end
      end
      if (++cycles > LITE_TIMEOUT) begin
        fail($sformatf("held write: %0d lite cycles without progress (%0d taken, %0d answered)",
                       LITE_TIMEOUT, taken, answered));
        s_axil_awvalid_drive = 1'b0;
        s_axil_wvalid_drive = 1'b0;
        break;
      end
    end
    s_axil_bready_drive = 1'b0;
  endtask

  // Samples
  task automatic open_wafer(input int samples, input string context_text);
    int taken;
    int cycles;

    taken = 0;
    cycles = 0;
    @(posedge core_clk);
    smp_data_drive = '0;
    smp_valid_drive = 1'b1;
    while (taken < samples) begin
      @(posedge core_clk);
      if (smp_valid && smp_ready)
        taken++;
      if (taken == samples)
        smp_valid_drive = 1'b0;
      if (++cycles > 64 * samples) begin
        fail($sformatf("%s: %0d of %0d samples taken", context_text, taken, samples));
        smp_valid_drive = 1'b0;
        return;
      end
    end
  endtask

  // The wafer is open and nothing is busy once STATUS reads 0x2
  task automatic wait_wafer_idle(input string context_text);
    logic [31:0] data;
    logic [1:0] response;

    for (int reads = 0; reads < 16; reads++) begin
      lite_read(ADDR_STATUS, data, response);
      if (response === RESP_OKAY && data === 32'h2)
        return;
    end
    fail($sformatf("%s: STATUS still 0x%08h (%s) after 16 reads, expected 0x00000002", context_text, data,
                   response_name(response)));
  endtask

  // Resets
  localparam int SWEEP_LIMIT = 1040;

  task automatic wait_sweep(input string context_text);
    int cycles;

    cycles = 0;
    while (!smp_ready) begin
      @(posedge core_clk);
      if (++cycles > SWEEP_LIMIT) begin
        fail($sformatf("%s: smp_ready still low %0d core cycles after the reset", context_text, SWEEP_LIMIT));
        return;
      end
    end
    expect_read(ADDR_STATUS, 32'd0, {context_text, ", after the clear sweep"});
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
    wait_sweep("power-up");
    expect_read(ADDR_ID, ID_VALUE, "power-up");
  endtask

  // Readies run: core_rst_n falls at a given time after a lite edge E0, at which every ready is
  // high. With on_core_edge it falls exactly at the core edge between E0 and the next lite edge.
  // The master starts to hold an item offered at E0, or at the next lite edge, the first after
  // the fall, so that an item can also be taken at the second.
  localparam logic [7:0] ADDR_PSCALE0 = CHANNEL_BASE + OFFSET_PSCALE;
  localparam logic [31:0] WRITE_PATTERN = 32'h5A5A_C3C3;

  int trials = 0;

  task automatic readies_trial(input bit write, input real offset_ns, input bit on_core_edge, input int offer_edge);
    string context_text;
    realtime start_time;
    realtime fall_offset;

    context_text = $sformatf("%s held from lite edge %0d, core_rst_n falling %s", write ? "write" : "read",
                             offer_edge, on_core_edge ? "on the core edge inside the lite period"
                                                      : $sformatf("%0.4f ns after lite edge 0", offset_ns));
    @(posedge lite_clk);
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      fail($sformatf("%s: slave not idle before the trial (awready %b, wready %b, arready %b)", context_text,
                     s_axil_awready, s_axil_wready, s_axil_arready));
      return;
    end
    start_time = $realtime;
    holding = 1'b1;
    trial_running = 1'b1;
    trials++;
    fork
      begin
        repeat (offer_edge)
          @(posedge lite_clk);
        if (write)
          hold_writes(ADDR_PSCALE0, WRITE_PATTERN);
        else
          hold_reads(ADDR_ID);
      end
      begin
        if (on_core_edge)
          @(posedge core_clk);
        else
          #(offset_ns);
        fall_offset = $realtime - start_time;
        core_rst_n = 1'b0;
        if (on_core_edge && (fall_offset < core_period_ns - 0.01 || fall_offset > core_period_ns + 0.01))
          fail($sformatf("%s: fall placed %0.3f ns after the lite edge, not on the core edge", context_text,
                         fall_offset));
        #(CORE_RESET_CYCLES * core_period_ns);
        core_rst_n = 1'b1;
        holding = 1'b0;
      end
    join
    trial_running = 1'b0;
    wait_sweep(context_text);
    if (write)
      expect_read(ADDR_PSCALE0, PSCALE_DEFAULT, {context_text, ", PSCALE after the reset"});
  endtask

  task automatic run_readies();
    real offsets [$];

    for (int step = 1; step <= 34; step++)
      offsets.push_back(0.5 * step);
    offsets.push_back(core_period_ns / 2.0);
    offsets.push_back(1.5 * core_period_ns);
    offsets.push_back(2.0 * core_period_ns - 0.1);
    for (int offer_edge = 0; offer_edge <= 1; offer_edge++) begin
      foreach (offsets[index]) begin
        readies_trial(1'b0, offsets[index], 1'b0, offer_edge);
        readies_trial(1'b1, offsets[index], 1'b0, offer_edge);
      end
      readies_trial(1'b0, 0.0, 1'b1, offer_edge);
      readies_trial(1'b1, 0.0, 1'b1, offer_edge);
    end
    $display("readies: %0d trials, items taken at the first lite edge after the fall %0d, at the second %0d",
             trials, taken_at_edge[1], taken_at_edge[2]);
  endtask

  // Serve run: the slave takes a read at lite edge H, which the core serves at core edge
  // H + SERVE_EDGE. Alone it is answered at H + ANSWER_EDGE. core_rst_n falls between core edges
  // H + fall_edge - 1 and H + fall_edge, at a fraction of the core period after the first.
  localparam int SERVE_EDGE = 6;
  localparam int ANSWER_EDGE = 10;
  localparam int NO_RESET = 0;

  int cases = 0;

  task automatic serve_case(input logic [7:0] address, input string register_name, input int fall_edge,
                            input real fraction, input logic [31:0] value_before);
    string context_text;
    realtime taken_time;
    realtime fall_time;
    realtime answer_time;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] expected_response;
    logic [31:0] expected_data;
    bit answered;
    int cycles;
    real answer_edges;

    if (fall_edge == NO_RESET)
      context_text = $sformatf("%s read alone", register_name);
    else
      context_text = $sformatf("%s read, core_rst_n falling between H+%0d and H+%0d at %0.2f of the period",
                               register_name, fall_edge - 1, fall_edge, fraction);
    if (fall_edge != NO_RESET && fall_edge <= SERVE_EDGE) begin
      expected_response = RESP_SLVERR;
      expected_data = 32'd0;
    end else begin
      expected_response = RESP_OKAY;
      expected_data = value_before;
    end
    cases++;

    @(posedge lite_clk);
    s_axil_araddr_drive = address;
    s_axil_arvalid_drive = 1'b1;
    s_axil_rready_drive = 1'b1;
    @(posedge lite_clk);
    if (!(s_axil_arvalid && s_axil_arready)) begin
      fail($sformatf("%s: read not taken at the first lite edge it was offered", context_text));
      s_axil_arvalid_drive = 1'b0;
      s_axil_rready_drive = 1'b0;
      return;
    end
    taken_time = $realtime;
    s_axil_arvalid_drive = 1'b0;

    answered = 1'b0;
    fork
      if (fall_edge != NO_RESET) begin
        #((fall_edge - 1 + fraction) * core_period_ns);
        fall_time = $realtime;
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * core_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        cycles = 0;
        do begin
          @(posedge lite_clk);
          if (++cycles > LITE_TIMEOUT)
            break;
        end while (!(s_axil_rvalid && s_axil_rready));
        answered = cycles <= LITE_TIMEOUT;
        answer_time = $realtime;
        data = s_axil_rdata;
        response = s_axil_rresp;
        s_axil_rready_drive = 1'b0;
      end
    join

    if (!answered) begin
      fail($sformatf("%s: no answer within %0d lite cycles", context_text, LITE_TIMEOUT));
      return;
    end
    answer_edges = (answer_time - taken_time) / core_period_ns;
    $display("serve: %s: %s 0x%08h at H+%0.0f", context_text, response_name(response), data, answer_edges);
    if (fall_edge != NO_RESET) begin
      real fall_edges;

      fall_edges = (fall_time - taken_time) / core_period_ns;
      if (fall_edges < fall_edge - 1 + 0.1 || fall_edges > fall_edge - 0.1)
        fail($sformatf("%s: core_rst_n fell at H+%0.3f", context_text, fall_edges));
    end else if (answer_edges < ANSWER_EDGE - 0.1 || answer_edges > ANSWER_EDGE + 0.1) begin
      fail($sformatf("%s: answered at H+%0.3f, but the cases place the reset for an answer at H+%0d",
                     context_text, answer_edges, ANSWER_EDGE));
    end
    if (response !== expected_response || data !== expected_data)
      fail($sformatf("%s: answered %s 0x%08h, expected %s 0x%08h", context_text, response_name(response), data,
                     response_name(expected_response), expected_data));
    if (fall_edge != NO_RESET)
      wait_sweep(context_text);
  endtask

  task automatic run_serve();
    real fractions [2] = '{0.25, 0.75};

    // Alone, the read shows its timing and the values before a reset
    serve_case(ADDR_STATUS, "STATUS", NO_RESET, 0.0, 32'd0);
    serve_case(ADDR_ID, "ID", NO_RESET, 0.0, ID_VALUE);

    // STATUS with the fall before each of the first ten core edges after H
    for (int fall_edge = 1; fall_edge <= 10; fall_edge++)
      foreach (fractions[index])
        serve_case(ADDR_STATUS, "STATUS", fall_edge, fractions[index], 32'd0);

    // SAMPLE_COUNT with a wafer of five samples open, and ID, served at the second and the first
    // core edge after the fall, and a control served one cycle before it
    for (int fall_edge = SERVE_EDGE - 1; fall_edge <= SERVE_EDGE + 1; fall_edge++)
      foreach (fractions[index]) begin
        open_wafer(5, "wafer before the SAMPLE_COUNT read");
        wait_wafer_idle("wafer before the SAMPLE_COUNT read");
        expect_read(ADDR_SAMPLE_COUNT, 32'd5, "wafer before the SAMPLE_COUNT read");
        serve_case(ADDR_SAMPLE_COUNT, "SAMPLE_COUNT", fall_edge, fractions[index], 32'd5);
        serve_case(ADDR_ID, "ID", fall_edge, fractions[index], ID_VALUE);
      end
    $display("serve: %0d cases", cases);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    power_up();
    case (test_name)
      "readies": run_readies();
      "serve": run_serve();
      default: fail($sformatf("unknown test '%s', expected +test=readies or +test=serve", test_name));
    endcase
    repeat (4)
      @(posedge lite_clk);
    if (holding || s_axil_arvalid_drive || s_axil_awvalid_drive || s_axil_wvalid_drive)
      fail("the master still holds an item at the end");
    if (read_in_reset.size() != 0 || write_in_reset.size() != 0)
      fail($sformatf("%0d reads and %0d writes taken but never answered", read_in_reset.size(),
                     write_in_reset.size()));
    finish_run();
  end

endmodule
