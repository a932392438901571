// Time from each sample's acceptance to the SRAM write that holds its term, against the limit
`timescale 1ns/1ps
module hma_write_latency_tb;

  localparam real CORE_PERIOD_NS = 8.6956;
  localparam int LIMIT = 20;

  // Edge of each bank class at which a sample's sum is written (specification, section
  // Pipeline and latency). A write before it cannot hold the sample's term.
  localparam int PARTITION_ADD = 15;
  localparam int COVERAGE_ADD = 12;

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

  always #4 pt_clk = ~pt_clk;

  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  initial begin
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n = 1'b0;
  end

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic        wvalid = 1'b0;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic [7:0]  awaddr = '0;
  logic [31:0] wdata = '0;
  logic        test_mode = 1'b0;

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
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .pt_in          (192'd0),
    .pt_out         (),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (22'd0),
    .scan_out       ()
  );

  // Footprint addresses
  // Banks and addresses of a sample from its radius and angle, by the specification's
  // CORDIC and pixel split. The weights do not matter here, since a zero-weight operation
  // is an operation all the same.
  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  function automatic int pixel_of(int coordinate);
    return (coordinate + (1 << 20) - (1 << 14)) >>> 15;
  endfunction

  function automatic void footprint(logic [95:0] data, output int address [4]);
    longint scaled;
    int x, y, z, next_x, big_x, big_y, pixel_x, pixel_y;

    scaled = longint'(data[15:0]) * 39797;
    x = int'(scaled >> 12);
    y = 0;
    z = int'({data[29:16], 4'b0000});
    for (int step = 0; step < 16; step++) begin
      next_x = z >= 0 ? x - (y >>> step) : x + (y >>> step);
      y = z >= 0 ? y + (x >>> step) : y - (x >>> step);
      z = z >= 0 ? z - ATAN[step] : z + ATAN[step];
      x = next_x;
    end
    case (data[31:30])
      2'd0: begin big_x = x; big_y = y; end
      2'd1: begin big_x = -y; big_y = x; end
      2'd2: begin big_x = -x; big_y = -y; end
      default: begin big_x = y; big_y = -x; end
    endcase

    pixel_x = pixel_of(big_x);
    pixel_y = pixel_of(big_y);
    for (int corner = 0; corner < 4; corner++) begin
      int cx, cy;
      cx = pixel_x + corner % 2;
      cy = pixel_y + corner / 2;
      // The bank follows the unclamped parity, the address the clamped pixel
      address[2 * (cy & 1) + (cx & 1)] = ((cy < 0 ? 0 : cy > 63 ? 63 : cy) >> 1) * 32
                                        + ((cx < 0 ? 0 : cx > 63 ? 63 : cx) >> 1);
    end
  endfunction

  // Pending terms
  // Banks 0 to 15 are u_chan0..3 banks 0..3, banks 16 to 19 the coverage banks. A term waits
  // from its sample's acceptance until the first port B write to its word at or after the edge
  // that adds it. A term past the limit is reported once and kept, so that its write still
  // gives the worst latency.
  typedef struct {
    int word;
    int accepted;
    int added;
    bit late;
  } term_t;

  term_t pending [20][$];

  int edge_count = 0;
  logic [3:0] enables = 4'h0;
  int accepted_count = 0;
  int terms [2];
  int worst [2];
  int term_writes [2];
  int other_writes [2];
  int lost [2];
  int late = 0;
  int unknown = 0;
  int unwritten = 0;

  initial
    for (int bank_class = 0; bank_class < 2; bank_class++) begin
      terms[bank_class] = 0;
      worst[bank_class] = -1;
      term_writes[bank_class] = 0;
      other_writes[bank_class] = 0;
      lost[bank_class] = 0;
    end

  function automatic string bank_name(int bank);
    return bank < 16 ? $sformatf("u_chan%0d bank %0d", bank / 4, bank % 4) : $sformatf("coverage bank %0d", bank - 16);
  endfunction

  function automatic void report_late(int bank, int index);
    pending[bank][index].late = 1'b1;
    late++;
    if (late <= 10)
      $display("write latency: %s word %0d: term of the sample accepted at edge %0d not written within %0d cycles",
               bank_name(bank), pending[bank][index].word, pending[bank][index].accepted, LIMIT);
  endfunction

  // Acceptance and time-outs, counted on the edge itself so that every watcher reads the
  // same edge number
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && smp_valid === 1'b1 && smp_ready === 1'b1) begin
      int address [4];
      footprint(smp_data, address);
      accepted_count++;
      for (int bank = 0; bank < 4; bank++) begin
        pending[16 + bank].push_back(term_t'{address[bank], edge_count, edge_count + COVERAGE_ADD, 1'b0});
        terms[1]++;
        for (int channel = 0; channel < 4; channel++)
          if (enables[channel]) begin
            pending[4 * channel + bank].push_back(term_t'{address[bank], edge_count, edge_count + PARTITION_ADD, 1'b0});
            terms[0]++;
          end
      end
    end

    for (int bank = 0; bank < 20; bank++)
      for (int index = 0; index < pending[bank].size(); index++)
        if (!pending[bank][index].late && edge_count - pending[bank][index].accepted > LIMIT) report_late(bank, index);

    edge_count <= edge_count + 1;
  end

  // A core reset loses every sample already accepted (interface, section Resets at the ports).
  // Terms not yet added by the last edge count as lost, the others as accumulated, written or not.
  always @(negedge core_rst_n)
    for (int bank = 0; bank < 20; bank++) begin
      for (int index = 0; index < pending[bank].size(); index++)
        if (pending[bank][index].added > edge_count - 1) lost[bank < 16 ? 0 : 1]++;
      pending[bank].delete();
    end

  // Port B writes at the macro pins
  task automatic port_b_write(int bank, logic [9:0] address);
    int bank_class;
    int found;

    bank_class = bank < 16 ? 0 : 1;
    found = 0;
    if ($isunknown(address)) begin
      $display("write latency: %s: port B write to an unknown address at edge %0d", bank_name(bank), edge_count);
      unknown++;
      return;
    end
    for (int index = pending[bank].size() - 1; index >= 0; index--)
      if (pending[bank][index].word == address && pending[bank][index].added <= edge_count) begin
        int latency;
        latency = edge_count - pending[bank][index].accepted;
        if (latency > LIMIT && !pending[bank][index].late) report_late(bank, index);
        if (latency > worst[bank_class]) worst[bank_class] = latency;
        pending[bank].delete(index);
        found++;
      end
    if (found > 0) term_writes[bank_class]++;
    else other_writes[bank_class]++;
  endtask

  `define HMA_WATCH(INDEX, MACRO) \
    always @(posedge MACRO.B_CLK) \
      if (test_mode === 1'b0 && MACRO.B_MEN === 1'b1 && MACRO.B_WEN === 1'b1) port_b_write(INDEX, MACRO.B_ADDR);

  `HMA_WATCH(0, dut.u_chan0.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(1, dut.u_chan0.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(2, dut.u_chan0.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(3, dut.u_chan0.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(4, dut.u_chan1.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(5, dut.u_chan1.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(6, dut.u_chan1.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(7, dut.u_chan1.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(8, dut.u_chan2.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(9, dut.u_chan2.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(10, dut.u_chan2.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(11, dut.u_chan2.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(12, dut.u_chan3.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(13, dut.u_chan3.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(14, dut.u_chan3.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(15, dut.u_chan3.g_bank[3].u_bank.u_ram.u_macro)
  `HMA_WATCH(16, dut.u_coverage.g_bank[0].u_bank.u_ram.u_macro)
  `HMA_WATCH(17, dut.u_coverage.g_bank[1].u_bank.u_ram.u_macro)
  `HMA_WATCH(18, dut.u_coverage.g_bank[2].u_bank.u_ram.u_macro)
  `HMA_WATCH(19, dut.u_coverage.g_bank[3].u_bank.u_ram.u_macro)

  `undef HMA_WATCH

  // Sample driver
  // The plan holds samples and single idle cycles. A sample is offered until it is taken,
  // and nothing is offered while hold is set.
  typedef struct {
    bit          idle;
    logic [95:0] data;
  } slot_t;

  slot_t plan [$];
  bit hold = 1'b1;
  bit offering = 1'b0;

  initial begin
    slot_t current;
    current = '{1'b1, '0};
    forever begin
      @(posedge core_clk);
      if (smp_valid === 1'b1 && smp_ready === 1'b1 && core_rst_n === 1'b1) offering = 1'b0;
      #0.5;
      if (!offering && !hold && plan.size() > 0) begin
        current = plan.pop_front();
        offering = !current.idle;
      end
      smp_valid = offering && !hold;
      smp_data = current.data;
    end
  end

  function automatic logic [95:0] sample(int radius, int angle);
    return {16'h0400, 16'h0300, 16'h0200, 16'h0100, 16'(angle), 16'(radius)};
  endfunction

  function automatic void offer(logic [95:0] data, int count = 1);
    repeat (count) plan.push_back(slot_t'{1'b0, data});
  endfunction

  function automatic void pause(int cycles = 1);
    repeat (cycles) plan.push_back(slot_t'{1'b1, '0});
  endfunction

  task automatic drain();
    wait (plan.size() == 0 && !offering);
    repeat (LIMIT + 5) @(posedge core_clk);
  endtask

  task automatic until_accepted(int count);
    wait (accepted_count >= count);
    @(posedge core_clk);
  endtask

  // One AXI4-Lite write, inputs changed a little after the edge
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    @(posedge lite_clk);
    #0.5;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    fork
      begin
        do @(posedge lite_clk); while (!awready);
        #0.5 awvalid = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (!wready);
        #0.5 wvalid = 1'b0;
      end
    join
    do @(posedge lite_clk); while (!bvalid);
    if (bresp != 2'b00) begin
      $display("write latency FAIL: write of 0x%08h to 0x%02h answered %b", data, address, bresp);
      $error("write latency");
      $finish;
    end
  endtask

  // Reset release, the clear sweep, then all four channels
  task automatic start_up();
    #0.5;
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    wait (smp_ready === 1'b1);
    register_write(8'h00, 32'h0000_000f);
    enables = 4'hf;
    repeat (4) @(posedge core_clk);
  endtask

  // Stimulus
  // Positions: home at the centre corner (pixels 31 and 32 on both axes), near one pixel to
  // the right of it, sharing the words of banks 0 and 2 only, far ten pixels away, and edge
  // on the map's left edge, where the two corners at x = -1 are clamped.
  logic [95:0] home, near, far, edge_sample;
  int unsigned seed = 32'h2f6e_2b1d;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  initial begin
    int base;
    logic [95:0] spot [4];

    home = sample(0, 16'h0000);
    near = sample(1500, 16'h0000);
    far = sample(20000, 16'h0000);
    edge_sample = sample(65535, 16'h8000);
    spot = '{home, near, far, edge_sample};

    repeat (16) @(posedge core_clk);
    start_up();
    hold = 1'b0;

    // Long runs on one word
    offer(home, 40);
    pause(5);
    offer(edge_sample, 20);
    pause(3);

    // Distances 2 and 3, alternating pixels, and pairs
    for (int index = 0; index < 40; index++) offer(index % 2 ? far : home);
    for (int index = 0; index < 40; index++) offer(index % 2 ? near : home);
    for (int index = 0; index < 40; index++) offer(index % 4 < 2 ? far : home);
    for (int index = 0; index < 45; index++) offer(index % 3 == 0 ? home : index % 3 == 1 ? far : edge_sample);

    // Runs of every length up to 16, closed by another word and by an idle cycle
    for (int length = 1; length <= 16; length++) begin
      offer(home, length);
      offer(far);
    end
    for (int length = 1; length <= 16; length++) begin
      offer(far, length);
      pause();
    end

    // A slow scan round a ring and outwards, as in a wafer scan
    for (int index = 0; index < 900; index++) offer(sample(30000, index * 23));
    for (int index = 0; index < 600; index++) offer(sample(index * 7, 16'h1000));

    // Random runs on the four positions
    for (int index = 0; index < 400; index++) begin
      int unsigned draw;
      draw = next_random();
      offer(spot[draw % 4], 1 + (draw >> 8) % 15);
      if ((draw >> 16) % 8 == 0) pause((draw >> 20) % 3 + 1);
    end
    drain();

    // Readout commanded in the middle of a run
    base = accepted_count;
    offer(home, 200);
    until_accepted(base + 30);
    register_write(8'h04, 32'h0000_0001);
    drain();

    // Core reset in the middle of a run; the rest of the run follows the sweep
    base = accepted_count;
    offer(home, 100);
    until_accepted(base + 25);
    #0.5;
    core_rst_n = 1'b0;
    hold = 1'b1;
    enables = 4'h0;
    repeat (10) @(posedge core_clk);
    start_up();
    hold = 1'b0;
    offer(near, 30);
    drain();

    // Verdict
    for (int bank = 0; bank < 20; bank++)
      for (int index = 0; index < pending[bank].size(); index++) begin
        unwritten++;
        if (unwritten <= 10)
          $display("write latency: %s word %0d: term of the sample accepted at edge %0d never written",
                   bank_name(bank), pending[bank][index].word, pending[bank][index].accepted);
      end
    for (int bank_class = 0; bank_class < 2; bank_class++)
      $display("write latency: %s banks: worst %0d cycles (limit %0d), %0d port B writes for %0d accumulates, %0d %s",
               bank_class == 0 ? "partition" : "coverage", worst[bank_class], LIMIT, term_writes[bank_class],
               terms[bank_class] - lost[bank_class], other_writes[bank_class], "clear and sweep writes");
    $display("write latency: %0d samples, %0d terms lost to the core reset before their add", accepted_count,
             lost[0] + lost[1]);

    if (terms[0] == 0 || terms[1] == 0 || worst[0] < 0 || worst[1] < 0) begin
      $display("write latency FAIL: no term seen written");
      $error("write latency");
    end else if (late > 0 || unwritten > 0 || unknown > 0) begin
      $display("write latency FAIL: %0d terms later than %0d cycles, %0d never written, %0d unknown addresses", late, LIMIT,
               unwritten, unknown);
      $error("write latency");
    end else begin
      $display("write latency PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("write latency FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
