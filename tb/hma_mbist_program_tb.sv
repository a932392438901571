// Replays the memory test program over AXI4-Lite at the ports of hma_top
module hma_mbist_program_tb;

  // Clocks
  localparam real PT_PERIOD_NS = 8.0;
  localparam real PT_FIRST_EDGE_NS = 3.3;

  real core_period_ns = 8.6956;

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
  logic smp_ready;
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

  assign #DRIVE_DELAY_NS s_axil_awvalid = s_axil_awvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_awaddr = s_axil_awaddr_drive;
  assign #DRIVE_DELAY_NS s_axil_wvalid = s_axil_wvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_wdata = s_axil_wdata_drive;
  assign #DRIVE_DELAY_NS s_axil_wstrb = s_axil_wstrb_drive;
  assign #DRIVE_DELAY_NS s_axil_bready = s_axil_bready_drive;
  assign #DRIVE_DELAY_NS s_axil_arvalid = s_axil_arvalid_drive;
  assign #DRIVE_DELAY_NS s_axil_araddr = s_axil_araddr_drive;
  assign #DRIVE_DELAY_NS s_axil_rready = s_axil_rready_drive;

  // Samples, readout, pass-through and scan stay idle
  hma_top dut (
    .core_clk       (core_clk),
    .lite_clk       (lite_clk),
    .pt_clk         (pt_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .pt_rst_n       (pt_rst_n),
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

  // Verdict
  string program_path = "tests/cases/mbist_program.txt";
  int line_number = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL: %s line %0d: %s", program_path, line_number, message);
    $fatal(1, "memory test program failed");
  endtask

  // Cycle counts
  longint core_cycle = 0;
  longint lite_cycle = 0;
  localparam longint WATCHDOG_CORE_CYCLES = 200000;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  always @(posedge core_clk)
    if (core_cycle > WATCHDOG_CORE_CYCLES)
      fail($sformatf("watchdog, the program has run %0d core cycles", WATCHDOG_CORE_CYCLES));

  // No readout beat is ever offered
  bit checks_on = 1'b0;

  always @(posedge core_clk)
    if (checks_on && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b, but the program starts no readout", m_axis_tvalid));

  // Register port master
  localparam int LITE_TIMEOUT = 64;

  longint write_accept_cycle = 0;
  longint write_response_cycle = 0;
  longint okay_write_accept_cycle = 0;
  longint okay_write_response_cycle = 0;
  longint read_accept_cycle = 0;
  longint read_data_cycle = 0;
  longint read_data_lite_cycle = 0;

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    int cycles;

    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(posedge lite_clk);
    s_axil_awvalid_drive = 1'b1;
    s_axil_awaddr_drive = address;
    s_axil_wvalid_drive = 1'b1;
    s_axil_wdata_drive = data;
    s_axil_wstrb_drive = strobes;
    s_axil_bready_drive = 1'b1;

    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid_drive = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid_drive = 1'b0;
      end
      if (++cycles > LITE_TIMEOUT)
        fail($sformatf("write to 0x%02h not accepted within %0d lite cycles", address, LITE_TIMEOUT));
    end
    write_accept_cycle = core_cycle;

    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT)
        fail($sformatf("no write response for 0x%02h within %0d lite cycles", address, LITE_TIMEOUT));
    end while (!(s_axil_bvalid && s_axil_bready));
    response = s_axil_bresp;
    write_response_cycle = core_cycle;
    s_axil_bready_drive = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    cycles = 0;
    @(posedge lite_clk);
    s_axil_arvalid_drive = 1'b1;
    s_axil_araddr_drive = address;
    s_axil_rready_drive = 1'b1;

    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT)
        fail($sformatf("read of 0x%02h not accepted within %0d lite cycles", address, LITE_TIMEOUT));
    end while (!s_axil_arready);
    s_axil_arvalid_drive = 1'b0;
    read_accept_cycle = core_cycle;

    cycles = 0;
    do begin
      @(posedge lite_clk);
      if (++cycles > LITE_TIMEOUT)
        fail($sformatf("no read data for 0x%02h within %0d lite cycles", address, LITE_TIMEOUT));
    end while (!(s_axil_rvalid && s_axil_rready));
    data = s_axil_rdata;
    response = s_axil_rresp;
    read_data_cycle = core_cycle;
    read_data_lite_cycle = lite_cycle;
    s_axil_rready_drive = 1'b0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // Program lines
  function automatic bit is_response(input string text);
    return text == "OKAY" || text == "SLVERR";
  endfunction

  // Every field must parse, and only a comment may follow the last one. Verilator's $sscanf
  // gives -1, not the count so far, when the line ends before the format, so the fields are
  // counted with a format that ends at the last field.
  task automatic check_fields(input int fields, input int expected, input int with_rest, input string rest);
    if (fields != expected)
      fail($sformatf("%0d of %0d fields parse", fields < 0 ? 0 : fields, expected));
    if (with_rest == expected + 1 && rest.substr(0, 0) != "#")
      fail($sformatf("unexpected text '%s' after the fields", rest));
  endtask

  task automatic do_read(input string line);
    string keyword;
    string expected_response;
    string rest;
    int fields;
    int with_rest;
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;

    fields = $sscanf(line, "%s %h %h %s", keyword, address, expected, expected_response);
    with_rest = $sscanf(line, "%s %h %h %s %s", keyword, address, expected, expected_response, rest);
    check_fields(fields, 4, with_rest, rest);
    if (!is_response(expected_response))
      fail($sformatf("unknown response '%s'", expected_response));
    lite_read(address[7:0], data, response);
    if (response_name(response) != expected_response || data !== expected)
      fail($sformatf("read of 0x%02h gave 0x%08h %s, expected 0x%08h %s", address[7:0], data,
                     response_name(response), expected, expected_response));
  endtask

  task automatic do_write(input string line);
    string keyword;
    string expected_response;
    string rest;
    int fields;
    int with_rest;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] strobes;
    logic [1:0] response;

    fields = $sscanf(line, "%s %h %h %h %s", keyword, address, data, strobes, expected_response);
    with_rest = $sscanf(line, "%s %h %h %h %s %s", keyword, address, data, strobes, expected_response, rest);
    check_fields(fields, 5, with_rest, rest);
    if (!is_response(expected_response))
      fail($sformatf("unknown response '%s'", expected_response));
    if (strobes > 32'hF)
      fail($sformatf("strobes 0x%0h wider than four bits", strobes));
    lite_write(address[7:0], data, strobes[3:0], response);
    if (response_name(response) != expected_response)
      fail($sformatf("write of 0x%08h to 0x%02h gave %s, expected %s", data, address[7:0],
                     response_name(response), expected_response));
    if (response == 2'b00) begin
      okay_write_accept_cycle = write_accept_cycle;
      okay_write_response_cycle = write_response_cycle;
    end
  endtask

  // The poll's reads also bound when the value changed, counted from the last write answered
  // OKAY: after the last read that missed was accepted, and before the read that matched
  // returned its data
  task automatic do_poll(input string line);
    string keyword;
    string rest;
    int fields;
    int with_rest;
    logic [31:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    longint limit;
    logic [31:0] data;
    logic [1:0] response;
    longint start_lite_cycle;
    longint last_miss_cycle;
    int reads;

    fields = $sscanf(line, "%s %h %h %h %d", keyword, address, mask, value, limit);
    with_rest = $sscanf(line, "%s %h %h %h %d %s", keyword, address, mask, value, limit, rest);
    check_fields(fields, 5, with_rest, rest);
    if (limit <= 0)
      fail($sformatf("poll limit %0d is not a positive number of lite cycles", limit));
    if ((value & ~mask) != 0)
      fail($sformatf("poll value 0x%08h has bits outside the mask 0x%08h", value, mask));
    start_lite_cycle = lite_cycle;
    last_miss_cycle = okay_write_response_cycle;
    reads = 0;
    forever begin
      lite_read(address[7:0], data, response);
      reads++;
      if (response_name(response) != "OKAY")
        fail($sformatf("poll read %0d of 0x%02h gave 0x%08h %s", reads, address[7:0], data,
                       response_name(response)));
      if ((data & mask) === value)
        break;
      if (read_data_lite_cycle - start_lite_cycle >= limit)
        fail($sformatf("0x%02h still reads 0x%08h after %0d reads in %0d lite cycles, waiting for 0x%08h under mask 0x%08h",
                       address[7:0], data, reads, read_data_lite_cycle - start_lite_cycle, value, mask));
      last_miss_cycle = read_accept_cycle;
    end
    if (read_data_lite_cycle - start_lite_cycle > limit)
      fail($sformatf("0x%02h matched only after %0d lite cycles, limit %0d", address[7:0],
                     read_data_lite_cycle - start_lite_cycle, limit));
    $display("poll line %0d: 0x%02h read 0x%08h after %0d reads in %0d lite cycles", line_number,
             address[7:0], data, reads, read_data_lite_cycle - start_lite_cycle);
    if (address[7:0] == 8'h20) begin
      $display("FIGURE mbist_cycles_min %0d", last_miss_cycle - okay_write_response_cycle);
      $display("FIGURE mbist_cycles_max %0d", read_data_cycle - okay_write_accept_cycle);
    end
  endtask

  task automatic do_wait(input string line);
    string keyword;
    string rest;
    int fields;
    int with_rest;
    int cycles;

    fields = $sscanf(line, "%s %d", keyword, cycles);
    with_rest = $sscanf(line, "%s %d %s", keyword, cycles, rest);
    check_fields(fields, 2, with_rest, rest);
    if (cycles <= 0)
      fail($sformatf("wait of %0d lite cycles", cycles));
    repeat (cycles)
      @(posedge lite_clk);
  endtask

  // Replay
  initial begin
    int program_file;
    string line;
    string keyword;
    int transactions;
    bit ended;

    void'($value$plusargs("program=%s", program_path));
    program_file = $fopen(program_path, "r");
    if (program_file == 0)
      fail("cannot open the program");

    // All three resets at least their minimum length, then release between edges
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    repeat (16)
      @(posedge lite_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    checks_on = 1'b1;

    transactions = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, program_file) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", keyword) != 1 || keyword.substr(0, 0) == "#")
        continue;
      case (keyword)
        "read": do_read(line);
        "write": do_write(line);
        "poll": do_poll(line);
        "wait": do_wait(line);
        "end": ended = 1'b1;
        default: fail($sformatf("unknown line '%s'", keyword));
      endcase
      if (!ended)
        transactions++;
    end
    $fclose(program_file);
    if (!ended)
      fail("the program ends without its end line");
    if (transactions == 0)
      fail("the program holds no transaction");

    repeat (4)
      @(posedge lite_clk);
    if (!finished) begin
      $display("%0d lines replayed in %0d core cycles", transactions, core_cycle);
      $display("BENCH PASS");
      finished = 1'b1;
    end
    $finish;
  end

endmodule
