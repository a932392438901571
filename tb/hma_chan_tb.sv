// Partition testbench of hma_chan: command files from the reference model, and one wafer run twice
module hma_chan_tb;

  real period_ns = 9.7087;

  // Inputs change a little after the edge that launches them
  localparam real DRIVE_DELAY_NS = 0.5;

  localparam int RESET_CYCLES = 10;
  localparam int SWEEP_WORDS = 1024;
  localparam int SWEEP_LIMIT = 1100;
  localparam int DRAIN_LIMIT = 1000;
  localparam int SCATTER_DELAY = 10;
  localparam int BEATS = 2048;
  localparam int READ_LATENCY = 4;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int MAX_COMMANDS = 1 << 18;

  // Configuration: b(rho) = -65536 + 2 * radius in haze units
  localparam logic [31:0] COEF0 = 32'hf000_0000;
  localparam logic [31:0] COEF1 = 32'h2000_0000;
  localparam logic [31:0] PSCALE = 32'h42c8_0000;
  localparam logic [31:0] LAMBDA = 32'h3f7a_e148;

  // Hand-placed words lie below this address and the random ring's words above it
  localparam int HAND_WORDS = 128;
  localparam int BURST_SAMPLES = 16400;
  localparam int RING_SAMPLES = 640;
  localparam int TAIL_SAMPLES = 40;

  // Clock and gate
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

  // The gate stays open, because a closed gate would hide the idle cycles that the second
  // pass drives
  hma_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (partition_clk)
  );

  // Ports
  logic        rst_n = 1'b1;
  logic        bg_valid = 1'b0;
  logic        bg_first = 1'b0;
  logic        bg_ring_start = 1'b0;
  logic [15:0] bg_radius = '0;
  logic [15:0] bg_haze = '0;
  logic        sc_valid = 1'b0;
  logic [39:0] sc_addr = '0;
  logic [35:0] sc_weight = '0;
  logic        cfg_write = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [1:0]  cfg_coef_sel = '0;
  logic [31:0] st_coef;
  logic        ro_req = 1'b0;
  logic        ro_row_parity = 1'b0;
  logic [9:0]  ro_addr = '0;
  logic [63:0] ro_data;
  logic        st_busy;
  logic        st_overflow;
  logic [3:0]  scan_out;

  hma_chan dut (
    .core_clk      (partition_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bg_valid      (bg_valid),
    .bg_first      (bg_first),
    .bg_ring_start (bg_ring_start),
    .bg_radius     (bg_radius),
    .bg_haze       (bg_haze),
    .sc_valid      (sc_valid),
    .sc_addr       (sc_addr),
    .sc_weight     (sc_weight),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_coef_sel  (cfg_coef_sel),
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

  // Watchdog
  longint cycle = 0;
  longint watchdog_limit = WATCHDOG_CYCLES;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: still running after %0d core cycles", watchdog_limit));
      finish_run();
    end
  end

  // Output trace
  // Both passes run the same inputs on the same cycles apart from the ignored ones, so every
  // output must match the first pass in every cycle.
  int pass = 0;
  bit recording = 1'b0;
  logic [97:0] trace [$];
  int trace_index = 0;

  always @(negedge core_clk) begin
    logic [97:0] outputs;
    if (recording) begin
      outputs = {st_busy, st_overflow, st_coef, ro_data};
      if ($isunknown(outputs))
        fail($sformatf("pass %0d: unknown output bits %h", pass, outputs));
      if (pass == 1) begin
        trace.push_back(outputs);
      end else if (trace_index >= trace.size()) begin
        fail("pass 2 runs longer than pass 1");
      end else begin
        if (trace[trace_index] !== outputs)
          fail($sformatf("pass 2 cycle %0d after reset: busy %b overflow %b coef %h data %h, pass 1 had busy %b overflow %b coef %h data %h",
                         trace_index, outputs[97], outputs[96], outputs[95:64], outputs[63:0],
                         trace[trace_index][97], trace[trace_index][96], trace[trace_index][95:64],
                         trace[trace_index][63:0]));
        trace_index++;
      end
    end
  end

  // Samples and scatter groups
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        ring_start;
    logic [15:0] radius;
    logic [15:0] haze;
    logic [39:0] addr;
    logic [35:0] weight;
  } sample_t;

  localparam sample_t IDLE = '0;

  sample_t scatter_line [SCATTER_DELAY];
  bit ignored_toggles = 1'b0;

  function automatic sample_t make_sample(input logic first, input logic ring_start,
                                          input int radius, input int haze, input int addr,
                                          input int w0, input int w1, input int w2, input int w3);
    sample_t sample;
    sample.valid = 1'b1;
    sample.first = first;
    sample.ring_start = ring_start;
    sample.radius = 16'(radius);
    sample.haze = 16'(haze);
    sample.addr = {4{10'(addr)}};
    sample.weight = {9'(w3), 9'(w2), 9'(w1), 9'(w0)};
    return sample;
  endfunction

  // One core cycle: the sample (or an idle slot) on bg_*, the group of ten cycles ago on sc_*,
  // and cfg_write and ro_req back at 0 unless the caller raises them for this cycle. In an
  // idle slot of the second pass bg_first is held high and bg_ring_start toggles. The command
  // runs put random values on every input that its valid or write bit leaves unused.
  bit junk_inputs = 1'b0;
  bit playing = 1'b0;
  logic [63:0] junk_state = 64'h9e37_79b9_7f4a_7c15;
  longint tick_count = 0;

  function automatic logic [63:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  task automatic tick(input sample_t sample = IDLE);
    sample_t scattered;
    logic [63:0] noise;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    tick_count++;
    scattered = scatter_line[SCATTER_DELAY-1];
    for (int stage = SCATTER_DELAY - 1; stage > 0; stage--)
      scatter_line[stage] = scatter_line[stage-1];
    scatter_line[0] = sample;

    bg_valid = sample.valid;
    bg_radius = sample.radius;
    bg_haze = sample.haze;
    if (sample.valid) begin
      bg_first = sample.first;
      bg_ring_start = sample.ring_start;
    end else begin
      bg_first = ignored_toggles;
      bg_ring_start = ignored_toggles & ~bg_ring_start;
    end
    sc_valid = scattered.valid;
    sc_addr = scattered.addr;
    sc_weight = scattered.weight;

    cfg_write = 1'b0;
    ro_req = 1'b0;

    if (junk_inputs) begin
      noise = junk();
      cfg_addr = noise[2:0];
      cfg_wdata = noise[34:3];
      ro_row_parity = noise[35];
      ro_addr = noise[45:36];
      if (!sample.valid) begin
        bg_first = noise[46];
        bg_ring_start = noise[47];
        bg_radius = noise[63:48];
        bg_haze = 16'(junk());
      end
      if (!scattered.valid) begin
        noise = junk();
        sc_addr = noise[39:0];
        sc_weight = {noise[63:40], 12'(junk())};
      end
    end
    if (playing)
      tick_checks(sample.valid);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic wait_idle(input string where);
    int cycles = 0;
    idle(SCATTER_DELAY + 4);
    while (st_busy) begin
      tick();
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        fail($sformatf("pass %0d: st_busy still high %0d cycles after %s", pass, DRAIN_LIMIT, where));
        finish_run();
      end
    end
  endtask

  task automatic write_config(input int addr, input logic [31:0] data);
    tick();
    cfg_write = 1'b1;
    cfg_addr = 3'(addr);
    cfg_wdata = data;
  endtask

  // st_coef follows cfg_coef_sel after two edges
  task automatic read_coef(input int select, output logic [31:0] value);
    tick();
    cfg_coef_sel = 2'(select);
    tick();
    tick();
    value = st_coef;
  endtask

  task automatic check_coefs(input string when, input logic [31:0] expected [4]);
    logic [31:0] value;
    for (int select = 0; select < 4; select++) begin
      read_coef(select, value);
      if (value !== expected[select])
        fail($sformatf("pass %0d: st_coef %0d reads %h %s, expected %h", pass, select, value, when,
                       expected[select]));
    end
  endtask

  task automatic check_overflow(input logic expected, input string when);
    if (st_overflow !== expected)
      fail($sformatf("pass %0d: st_overflow is %b %s, expected %b", pass, st_overflow, when, expected));
  endtask

  // Readout
  // A request driven after edge n is captured at edge n+1, and its data is loaded at edge n+4.
  logic [31:0] map_word [1:2][4][1024];
  logic [31:0] coef_after [1:2][4];

  function automatic logic [9:0] beat_addr(input int beat);
    return {5'(beat / 64), 5'(beat % 32)};
  endfunction

  task automatic read_map();
    for (int step = 0; step < BEATS + READ_LATENCY; step++) begin
      tick();
      if (step < BEATS) begin
        ro_req = 1'b1;
        ro_row_parity = 1'((step / 32) % 2);
        ro_addr = beat_addr(step);
      end
      if (step >= READ_LATENCY) begin
        int beat = step - READ_LATENCY;
        int parity = (beat / 32) % 2;
        map_word[pass][2*parity][beat_addr(beat)] = ro_data[31:0];
        map_word[pass][2*parity+1][beat_addr(beat)] = ro_data[63:32];
      end
    end
  endtask

  // A second read of a beat after the readout must find both words cleared
  task automatic check_cleared(input int parity, input int addr);
    tick();
    ro_req = 1'b1;
    ro_row_parity = 1'(parity);
    ro_addr = 10'(addr);
    repeat (READ_LATENCY) tick();
    if (ro_data !== '0)
      fail($sformatf("pass %0d: bank %0d and %0d word %0d read %h a second time, expected 0",
                     pass, 2*parity, 2*parity+1, addr, ro_data));
  endtask

  // Hand-computed words
  // With these coefficients the residual is haze + 65536 - 2 * radius, and each bank adds
  // (residual * weight + 128) >>> 8.
  function automatic logic [31:0] term(input int residual, input int weight);
    return 32'((residual * weight + 128) >>> 8);
  endfunction

  logic [31:0] expected_word [4][HAND_WORDS];

  task automatic set_expected();
    foreach (expected_word[bank, addr])
      expected_word[bank][addr] = '0;
    expected_word[0][5] = term(66536, 100);
    expected_word[1][5] = term(66536, 156);
    expected_word[2][5] = term(66536, 256);
    expected_word[1][40] = term(-32668, 200);
    expected_word[3][70] = term(98303, 256);
    expected_word[0][20] = 3 * term(65536, 128);
    expected_word[2][21] = 2 * term(65536, 1);
    expected_word[1][22] = term(65535, 1);
    expected_word[3][22] = term(65535, 255);
    expected_word[2][100] = 32'(longint'(BURST_SAMPLES) * longint'(term(131071, 256)));
  endtask

  // Random ring, the same in both passes
  sample_t ring [RING_SAMPLES + TAIL_SAMPLES];
  int ring_gap [RING_SAMPLES + TAIL_SAMPLES];

  task automatic make_ring();
    for (int index = 0; index < RING_SAMPLES + TAIL_SAMPLES; index++) begin
      sample_t sample;
      sample.valid = 1'b1;
      sample.first = 1'b0;
      sample.ring_start = index == TAIL_SAMPLES;
      sample.radius = 16'($urandom);
      sample.haze = 16'($urandom);
      for (int bank = 0; bank < 4; bank++) begin
        sample.addr[10*bank +: 10] = 10'($urandom_range(1023, HAND_WORDS));
        sample.weight[9*bank +: 9] = 9'($urandom_range(256, 0));
      end
      ring[index] = sample;
      ring_gap[index] = ($urandom_range(99, 0) < 15) ? $urandom_range(3, 1) : 0;
    end
  endtask

  // One pass
  task automatic run_pass(input int number);
    logic [31:0] initial_coefs [4];
    logic [31:0] reset_coefs [4];
    int cycles;

    pass = number;
    ignored_toggles = number == 2;
    foreach (scatter_line[stage])
      scatter_line[stage] = IDLE;
    initial_coefs = '{COEF0, COEF1, 32'd0, 32'd0};
    reset_coefs = '{32'd0, 32'd0, 32'd0, 32'd0};

    // Reset and clear sweep
    rst_n = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    recording = 1'b1;
    trace_index = 0;
    if (st_busy !== 1'b1)
      fail($sformatf("pass %0d: st_busy low right after reset", pass));
    cycles = 0;
    while (st_busy) begin
      tick();
      cycles++;
      if (cycles > SWEEP_LIMIT) begin
        fail($sformatf("pass %0d: st_busy still high %0d cycles after reset", pass, SWEEP_LIMIT));
        finish_run();
      end
    end
    if (cycles < SWEEP_WORDS)
      fail($sformatf("pass %0d: st_busy fell %0d cycles after reset, before the sweep could end", pass, cycles));
    check_overflow(1'b0, "after the sweep");

    // Configuration, with words above the order written to show that they are not used
    write_config(0, COEF0);
    write_config(1, COEF1);
    write_config(2, 32'h1234_5678);
    write_config(3, 32'h8765_4321);
    write_config(4, PSCALE);
    write_config(5, LAMBDA);
    idle(4);
    check_coefs("before the wafer", reset_coefs);

    // Hand samples, the first one opening the wafer
    tick(make_sample(1, 0, 0, 1000, 5, 100, 156, 256, 0));
    idle(2);
    tick(make_sample(0, 0, 16'hc000, 100, 40, 0, 200, 0, 0));
    tick(make_sample(0, 0, 16'h4000, 65535, 70, 0, 0, 0, 256));
    idle(3);
    tick(make_sample(0, 0, 0, 0, 20, 128, 0, 0, 0));
    idle(1);
    tick(make_sample(0, 0, 0, 0, 20, 128, 0, 0, 0));
    idle(2);
    tick(make_sample(0, 0, 0, 0, 20, 128, 0, 0, 0));
    tick(make_sample(0, 0, 0, 0, 21, 0, 0, 1, 0));
    tick(make_sample(0, 0, 0, 0, 21, 0, 0, 1, 0));
    tick(make_sample(0, 0, 1, 1, 22, 0, 1, 0, 255));
    wait_idle("the hand samples");
    check_overflow(1'b0, "after the hand samples");
    check_coefs("after the first sample", initial_coefs);

    // One word of bank 2 wraps at the 16385th full-scale term
    repeat (BURST_SAMPLES) tick(make_sample(0, 0, 0, 65535, 100, 0, 0, 256, 0));
    wait_idle("the overflow burst");
    check_overflow(1'b1, "after the overflow burst");
    idle(20);
    check_overflow(1'b1, "after idle cycles");

    // Rest of ring 0, then ring 1 whose start runs a refit and whose index 512 switches to it
    foreach (ring[index]) begin
      tick(ring[index]);
      idle(ring_gap[index]);
    end
    wait_idle("ring 1");
    check_overflow(1'b1, "after ring 1");
    for (int select = 0; select < 4; select++)
      read_coef(select, coef_after[pass][select]);
    if (coef_after[pass][0] === COEF0 && coef_after[pass][1] === COEF1)
      fail($sformatf("pass %0d: st_coef still reads the initial coefficients after the switch", pass));
    if (coef_after[pass][2] !== '0 || coef_after[pass][3] !== '0)
      fail($sformatf("pass %0d: st_coef above the order reads %h %h after the switch", pass,
                     coef_after[pass][2], coef_after[pass][3]));

    // Readout
    read_map();
    check_cleared(0, 5);
    check_cleared(1, 5);
    check_cleared(1, 100);
    check_overflow(1'b1, "after the readout");

    // The next wafer's first sample clears the flag and loads the initial set again. The
    // reset of the next pass must sweep its word away.
    tick(make_sample(1, 0, 0, 7, 120, 256, 0, 0, 0));
    wait_idle("the next wafer's first sample");
    check_overflow(1'b0, "after the next wafer's first sample");
    check_coefs("after the next wafer's first sample", initial_coefs);
    idle(4);
    recording = 1'b0;
  endtask

  // Words and coefficients against the hand values and the first pass
  task automatic check_maps();
    int hand_errors = 0;
    int pass_errors = 0;
    for (int number = 1; number <= 2; number++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int addr = 0; addr < HAND_WORDS; addr++) begin
          if (map_word[number][bank][addr] !== expected_word[bank][addr]) begin
            hand_errors++;
            if (hand_errors <= 10)
              fail($sformatf("pass %0d: bank %0d word %0d reads %h, expected %h", number, bank, addr,
                             map_word[number][bank][addr], expected_word[bank][addr]));
          end
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int addr = 0; addr < 1024; addr++) begin
        if (map_word[2][bank][addr] !== map_word[1][bank][addr]) begin
          pass_errors++;
          if (pass_errors <= 10)
            fail($sformatf("bank %0d word %0d reads %h in pass 2 and %h in pass 1", bank, addr,
                           map_word[2][bank][addr], map_word[1][bank][addr]));
        end
      end
    end
    for (int select = 0; select < 4; select++) begin
      if (coef_after[2][select] !== coef_after[1][select])
        fail($sformatf("st_coef %0d after the switch reads %h in pass 2 and %h in pass 1", select,
                       coef_after[2][select], coef_after[1][select]));
    end
  endtask

  // Command runs
  // Each line of tests/chan_cases/NAME.hex is one command, with its kind in [127:124]. Samples,
  // idle cycles, configuration writes and reads take cycles; the checks take none.
  localparam logic [3:0] KIND_SAMPLE = 4'h1;
  localparam logic [3:0] KIND_IDLE = 4'h2;
  localparam logic [3:0] KIND_CONFIG = 4'h3;
  localparam logic [3:0] KIND_COEF = 4'h4;
  localparam logic [3:0] KIND_READ = 4'h5;
  localparam logic [3:0] KIND_DRAIN = 4'h6;
  localparam logic [3:0] KIND_RESET = 4'h7;
  localparam logic [3:0] KIND_CHECK = 4'h8;
  localparam logic [3:0] KIND_HEADER = 4'he;
  localparam logic [3:0] KIND_END = 4'hf;
  localparam logic [15:0] MAGIC = 16'h4843;

  // A sample keeps st_busy high from the second edge after it is driven until its bank write
  // (E15), and a read until its data register loads
  localparam int SAMPLE_BUSY_FIRST = 2;
  localparam int SAMPLE_BUSY_LAST = 14;
  localparam int READ_BUSY_FIRST = 2;
  localparam int READ_BUSY_LAST = 3;

  logic [127:0] commands [MAX_COMMANDS];

  typedef struct {
    longint      due;
    logic [63:0] expected;
    int          select;
    logic        parity;
    logic [9:0]  addr;
  } pending_t;

  pending_t read_checks [$];
  pending_t coef_checks [$];
  logic [15:0] sample_history = '0;
  logic [15:0] read_history = '0;
  logic [31:0] coef_shown;

  // Longest stretch of samples on consecutive cycles
  longint stretch = 0;
  realtime stretch_start = 0;
  longint longest_stretch = 0;
  realtime longest_start = 0;
  realtime longest_end = 0;

  task automatic clear_pending();
    read_checks.delete();
    coef_checks.delete();
    sample_history = '0;
    read_history = '0;
    foreach (scatter_line[stage])
      scatter_line[stage] = IDLE;
  endtask

  task automatic tick_checks(input logic sample_valid);
    sample_history = {sample_history[14:0], sample_valid};
    read_history = {read_history[14:0], ro_req};

    if (sample_valid) begin
      if (stretch == 0)
        stretch_start = $realtime;
      stretch++;
    end else if (stretch > 0) begin
      if (stretch > longest_stretch) begin
        longest_stretch = stretch;
        longest_start = stretch_start;
        longest_end = $realtime;
      end
      stretch = 0;
    end

    if (rst_n === 1'b1) begin
      if ((|sample_history[SAMPLE_BUSY_LAST:SAMPLE_BUSY_FIRST] || |read_history[READ_BUSY_LAST:READ_BUSY_FIRST])
          && st_busy !== 1'b1)
        fail($sformatf("st_busy is %b with a sample or read in the partition", st_busy));
    end

    while (read_checks.size() > 0 && read_checks[0].due <= tick_count) begin
      pending_t check = read_checks.pop_front();
      if (ro_data !== check.expected)
        fail($sformatf("beat of banks %0d and %0d at word %0d reads %h, expected %h", 2*check.parity,
                       2*check.parity+1, check.addr, ro_data, check.expected));
    end

    while (coef_checks.size() > 0 && coef_checks[0].due <= tick_count) begin
      pending_t check = coef_checks.pop_front();
      if (st_coef !== check.expected[31:0])
        fail($sformatf("st_coef reads %h %s cfg_coef_sel moved to %0d, expected %h", st_coef,
                       check.expected[32] ? "two edges after" : "one edge after", check.select,
                       check.expected[31:0]));
    end
  endtask

  task automatic play(input string name);
    string path = {"tests/chan_cases/", name, ".hex"};
    logic [127:0] command;
    int count;
    bit ended = 1'b0;

    foreach (commands[index])
      commands[index] = '0;
    $readmemh(path, commands);
    if (commands[0][127:124] !== KIND_HEADER || commands[0][47:32] !== MAGIC) begin
      fail($sformatf("%s does not start with a command header", path));
      finish_run();
    end
    watchdog_limit = longint'(commands[0][31:0]);
    junk_inputs = 1'b1;
    playing = 1'b1;
    cfg_coef_sel = 2'd0;

    for (int index = 1; index < MAX_COMMANDS && !ended; index++) begin
      command = commands[index];
      case (command[127:124])
        KIND_SAMPLE: begin
          sample_t sample;
          sample.valid = 1'b1;
          sample.radius = command[15:0];
          sample.haze = command[31:16];
          sample.addr = command[71:32];
          sample.weight = command[107:72];
          sample.first = command[108];
          sample.ring_start = command[109];
          for (int copy = 0; copy <= int'(command[123:112]); copy++)
            tick(sample);
        end

        KIND_IDLE: begin
          for (int step = 0; step < int'(command[31:0]); step++) begin
            tick();
            if (command[32] && st_busy !== 1'b0)
              fail($sformatf("st_busy is %b in a quiet time (command %0d)", st_busy, index));
            if (command[33] && st_busy !== 1'b1)
              fail($sformatf("st_busy is %b in the clear sweep (command %0d)", st_busy, index));
            if (command[34] && st_overflow !== command[35])
              fail($sformatf("st_overflow is %b, expected %b (command %0d)", st_overflow, command[35], index));
          end
        end

        KIND_CONFIG: begin
          tick();
          cfg_write = 1'b1;
          cfg_addr = command[34:32];
          cfg_wdata = command[31:0];
        end

        KIND_COEF: begin
          pending_t check;
          check.select = int'(command[33:32]);
          check.due = tick_count + 1;
          check.expected = {32'd0, st_coef};
          coef_checks.push_back(check);
          check.due = tick_count + 2;
          check.expected = {32'd1, command[31:0]};
          coef_checks.push_back(check);
          cfg_coef_sel = command[33:32];
        end

        KIND_READ: begin
          pending_t check;
          tick();
          ro_req = 1'b1;
          ro_row_parity = command[74];
          ro_addr = command[73:64];
          check.due = tick_count + READ_LATENCY;
          check.expected = command[63:0];
          check.parity = command[74];
          check.addr = command[73:64];
          read_checks.push_back(check);
        end

        KIND_DRAIN: begin
          count = 0;
          while (st_busy !== 1'b0) begin
            tick();
            count++;
            if (count > int'(command[31:0])) begin
              fail($sformatf("st_busy still high %0d cycles into a drain (command %0d)", count, index));
              finish_run();
            end
          end
          if (count < int'(command[63:32]))
            fail($sformatf("st_busy fell %0d cycles into a drain, at least %0d expected (command %0d)",
                           count, command[63:32], index));
        end

        // Asserted between edges, released just after an edge as the top's synchronizer does
        KIND_RESET: begin
          #(period_ns * 0.3);
          rst_n = 1'b0;
          clear_pending();
          for (int step = 0; step < int'(command[31:0]); step++) begin
            tick();
            if (st_overflow !== 1'b0)
              fail($sformatf("st_overflow is %b during a reset (command %0d)", st_overflow, index));
          end
          rst_n = 1'b1;
        end

        KIND_CHECK: begin
          if (command[1] && st_busy !== command[0])
            fail($sformatf("st_busy is %b, expected %b (command %0d)", st_busy, command[0], index));
          if (command[3] && st_overflow !== command[2])
            fail($sformatf("st_overflow is %b, expected %b (command %0d)", st_overflow, command[2], index));
        end

        KIND_END:
          ended = 1'b1;

        default: begin
          fail($sformatf("unknown command %h at line %0d of %s", command, index, path));
          finish_run();
        end
      endcase
    end
    if (!ended)
      fail($sformatf("%s has no end command", path));
    repeat (READ_LATENCY + 2) tick();
    if (read_checks.size() != 0 || coef_checks.size() != 0)
      fail("checks left over at the end of the commands");
    playing = 1'b0;

    if (name == "workload") begin
      $display("FIGURE accumulate_start_ns %0.1f", longest_start);
      $display("FIGURE accumulate_end_ns %0.1f", longest_end);
      $display("FIGURE cycles %0d", longest_stretch);
    end
  endtask

  // Run
  initial begin
    string test_name = "ignored_inputs";
    void'($value$plusargs("test=%s", test_name));
    #1;
    if (test_name == "ignored_inputs") begin
      set_expected();
      make_ring();
      run_pass(1);
      run_pass(2);
      if (trace_index != trace.size())
        fail($sformatf("pass 2 recorded %0d cycles, pass 1 %0d", trace_index, trace.size()));
      check_maps();
      $display("hma_chan_tb: %0d cycles, %0d beats a pass, %0d errors", cycle, BEATS, error_count);
    end else if (test_name inside {"workload", "refits", "overflow", "config", "resets", "readout_pacing"}) begin
      play(test_name);
      $display("hma_chan_tb: %s, %0d cycles, %0d errors", test_name, cycle, error_count);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
