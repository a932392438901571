// Release 2.1's accumulate bank alone, a channel bank and a coverage bank on one operation stream
`timescale 1ns/1ps
module hma_bank_review_tb;

  localparam real PERIOD_NS = 8.6956;
  localparam int WORDS = 1024;
  localparam int SKIP_LIMIT = 5;
  localparam int SWEEP_CYCLES = 1024;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_clear = 1'b0;
  logic [9:0]  op_addr = '0;
  logic [31:0] channel_term = '0;
  logic [8:0]  coverage_term = '0;

  logic [31:0] rd_data [2];
  logic [1:0]  overflow;
  logic [1:0]  sweep_busy;

  hma_bank #(.SIGNED_SUM(1'b1)) u_channel (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_addr    (op_addr),
    .op_term    (channel_term),
    .rd_data    (rd_data[0]),
    .overflow   (overflow[0]),
    .sweep_busy (sweep_busy[0])
  );

  hma_bank #(.SIGNED_SUM(1'b0), .TERM_WIDTH(9)) u_coverage (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_addr    (op_addr),
    .op_term    (coverage_term),
    .rd_data    (rd_data[1]),
    .overflow   (overflow[1]),
    .sweep_busy (sweep_busy[1])
  );

  // Macro pins and memory
  function automatic logic [31:0] memory_word(int bank, int address);
    if (bank == 0) return u_channel.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    return u_coverage.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
  endfunction

  task automatic set_memory_word(int bank, int address, logic [31:0] value);
    if (bank == 0) u_channel.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
    else u_coverage.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
  endtask

  logic [1:0]  pin_a_men;
  logic [1:0]  pin_b_men;
  logic [9:0]  pin_a_addr [2];
  logic [9:0]  pin_b_addr [2];
  logic [31:0] pin_b_din [2];

  assign pin_a_men = {u_coverage.u_ram.u_macro.A_MEN, u_channel.u_ram.u_macro.A_MEN};
  assign pin_b_men = {u_coverage.u_ram.u_macro.B_MEN, u_channel.u_ram.u_macro.B_MEN};
  assign pin_a_addr[0] = u_channel.u_ram.u_macro.A_ADDR;
  assign pin_a_addr[1] = u_coverage.u_ram.u_macro.A_ADDR;
  assign pin_b_addr[0] = u_channel.u_ram.u_macro.B_ADDR;
  assign pin_b_addr[1] = u_coverage.u_ram.u_macro.B_ADDR;
  assign pin_b_din[0] = u_channel.u_ram.u_macro.B_DIN;
  assign pin_b_din[1] = u_coverage.u_ram.u_macro.B_DIN;

  // Errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("bank review: %0t ns: %s", $realtime, message);
  endfunction

  function automatic string bank_name(int bank);
    return bank == 0 ? "channel" : "coverage";
  endfunction

  // Model
  // value holds every term presented so far. The two images are the memory that release 2.0
  // would hold (every sum written two edges after its operation) and the one expected of
  // release 2.1 (the sums the write schedule below lets through).
  typedef struct packed {
    bit             valid;
    bit             clear;
    logic [9:0]     address;
    bit             read;
    logic [1:0][31:0] prior;
    logic [1:0][31:0] sum;
    logic [1:0]     wrap;
  } op_t;

  logic [31:0] value [2][WORDS];
  logic [31:0] image_20 [2][WORDS];
  logic [31:0] image_21 [2][WORDS];
  int          lag_since [2][WORDS];
  int          lagging [$];

  op_t  stage [3];
  op_t  due;
  bit   write_due = 1'b0;
  int   skip_run = 0;
  bit   tracking = 1'b0;
  bit   lag_checked = 1'b1;
  int   edge_count = 0;

  // With +any_schedule the writes are taken from the pins instead of being judged, so that the
  // read data, overflow and lag checks alone judge a bank
  bit          any_schedule;
  logic [1:0]  pin_write_due = '0;
  logic [9:0]  pin_due_address [2];
  logic [31:0] pin_due_data [2];

  initial any_schedule = $test$plusargs("any_schedule");

  // Figures of the run, so that a stimulus that never reached a case fails
  int operations = 0;
  int clears = 0;
  int reads_checked = 0;
  int clear_reads_checked = 0;
  int port_b_writes = 0;
  int skipped = 0;
  int forced_writes = 0;
  int longest_skip_run = 0;
  int worst_lag = 0;
  int wraps [2] = '{0, 0};
  int wraps_skipped [2] = '{0, 0};
  int skipped_clears = 0;
  int test_mode_cycles = 0;
  int lost_at_test_mode = 0;
  int resets = 0;

  function automatic void clear_model();
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < WORDS; address++) begin
        value[bank][address] = '0;
        image_20[bank][address] = '0;
        image_21[bank][address] = '0;
        lag_since[bank][address] = -1;
      end
    lagging.delete();
    for (int index = 0; index < 3; index++) stage[index] = '0;
    due = '0;
    write_due = 1'b0;
    pin_write_due = '0;
    skip_run = 0;
    lag_checked = 1'b1;
  endfunction

  // A word that differs from release 2.0's image is late from the edge where they parted until
  // the edge where they agree again
  function automatic void note_image(int bank, int address);
    if (image_20[bank][address] === image_21[bank][address]) begin
      if (lag_since[bank][address] >= 0 && lag_checked) begin
        int lag;
        lag = edge_count - lag_since[bank][address];
        if (lag > worst_lag) worst_lag = lag;
        if (lag > SKIP_LIMIT)
          fail($sformatf("%s bank: word %0d reached release 2.0's contents %0d cycles late", bank_name(bank), address, lag));
      end
      lag_since[bank][address] = -1;
    end else if (lag_since[bank][address] < 0) begin
      lag_since[bank][address] = edge_count;
      lagging.push_back(bank * WORDS + address);
    end
  endfunction

  // Edge: the write due at it, then the operation it captures
  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1 && tracking) begin
      op_t op;

      for (int bank = 0; bank < 2; bank++) begin
        if (any_schedule && pin_write_due[bank]) begin
          image_21[bank][pin_due_address[bank]] = pin_due_data[bank];
          note_image(bank, pin_due_address[bank]);
        end else if (!any_schedule && write_due && test_mode === 1'b0) begin
          image_21[bank][due.address] = due.sum[bank];
          note_image(bank, due.address);
        end
        if (stage[1].valid && test_mode === 1'b0) begin
          image_20[bank][stage[1].address] = stage[1].sum[bank];
          note_image(bank, stage[1].address);
        end
      end

      op = '0;
      op.valid = op_valid;
      op.clear = op_valid & op_clear;
      op.address = op_addr;
      op.read = op_valid & ~(stage[0].valid & stage[0].address == op_addr)
                & ~(stage[1].valid & stage[1].address == op_addr);
      if (op.valid) begin
        operations++;
        clears += op.clear;
        for (int bank = 0; bank < 2; bank++) begin
          logic [32:0] total;
          logic [31:0] term;
          term = bank == 0 ? channel_term : {23'd0, coverage_term};
          op.prior[bank] = value[bank][op_addr];
          total = op.clear ? 33'd0 : {1'b0, op.prior[bank]} + {1'b0, term};
          op.sum[bank] = total[31:0];
          if (op.clear) op.wrap[bank] = 1'b0;
          else if (bank == 0) op.wrap[bank] = (op.prior[bank][31] == term[31]) & (total[31] != op.prior[bank][31]);
          else op.wrap[bank] = total[32];
          value[bank][op_addr] = op.sum[bank];
          wraps[bank] += op.wrap[bank];
        end
      end
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = op;
    end
  end

  // Mid-cycle: pins for the coming edge, read data and flags registered at the last one
  always @(negedge clk) begin
    if (rst_n === 1'b1 && tracking) begin
      bit skip;
      bit write;
      bit read;

      skip = stage[1].valid & stage[0].valid & ~stage[0].clear & (stage[0].address == stage[1].address)
             & (skip_run < SKIP_LIMIT);
      write = stage[1].valid & ~skip;
      read = op_valid & ~(stage[0].valid & stage[0].address == op_addr)
             & ~(stage[1].valid & stage[1].address == op_addr);

      for (int bank = 0; bank < 2; bank++) begin
        pin_write_due[bank] = pin_b_men[bank] === 1'b1;
        pin_due_address[bank] = pin_b_addr[bank];
        pin_due_data[bank] = pin_b_din[bank];
        if (!any_schedule) begin
          if (pin_b_men[bank] !== (write & ~test_mode))
            fail($sformatf("%s bank: port B enable %b, expected %b (word %0d, %0d writes skipped in a row)",
                           bank_name(bank), pin_b_men[bank], write & ~test_mode, stage[1].address, skip_run));
          else if (write && (pin_b_addr[bank] !== stage[1].address || pin_b_din[bank] !== stage[1].sum[bank]))
            fail($sformatf("%s bank: port B writes 0x%08h to word %0d, expected 0x%08h to word %0d", bank_name(bank),
                           pin_b_din[bank], pin_b_addr[bank], stage[1].sum[bank], stage[1].address));
        end
        if (pin_a_men[bank] !== (read & ~test_mode))
          fail($sformatf("%s bank: port A enable %b, expected %b (word %0d)", bank_name(bank), pin_a_men[bank],
                         read & ~test_mode, op_addr));
        else if (read && pin_a_addr[bank] !== op_addr)
          fail($sformatf("%s bank: port A reads word %0d, expected %0d", bank_name(bank), pin_a_addr[bank], op_addr));

        // A read of a word whose newest sum is still held back would return a stale word here
        if (stage[1].valid && stage[1].read && !test_mode) begin
          reads_checked++;
          clear_reads_checked += stage[1].clear;
          if (rd_data[bank] !== stage[1].prior[bank])
            fail($sformatf("%s bank: word %0d read 0x%08h, expected 0x%08h%s", bank_name(bank), stage[1].address,
                           rd_data[bank], stage[1].prior[bank], stage[1].clear ? " (readout clear)" : ""));
        end

        if (overflow[bank] !== (stage[2].valid & stage[2].wrap[bank]))
          fail($sformatf("%s bank: overflow %b, expected %b for word %0d", bank_name(bank), overflow[bank],
                         stage[2].valid & stage[2].wrap[bank], stage[2].address));
      end

      if (test_mode === 1'b1) begin
        test_mode_cycles++;
        lag_checked = 1'b0;
      end else begin
        if (write) port_b_writes++;
        if (skip) begin
          skipped++;
          skipped_clears += stage[1].clear;
          for (int bank = 0; bank < 2; bank++) wraps_skipped[bank] += stage[1].wrap[bank];
        end
        if (stage[1].valid && !skip && skip_run == SKIP_LIMIT && stage[0].valid && !stage[0].clear
            && stage[0].address == stage[1].address)
          forced_writes++;
      end
      skip_run = skip ? skip_run + 1 : 0;
      if (skip_run > longest_skip_run) longest_skip_run = skip_run;
      due = stage[1];
      write_due = write;

      // Memory against release 2.1's image, and release 2.0's image at most five cycles ahead
      for (int index = 0; index < 3; index++)
        if (stage[index].valid)
          for (int bank = 0; bank < 2; bank++)
            if (memory_word(bank, stage[index].address) !== image_21[bank][stage[index].address])
              fail($sformatf("%s bank: word %0d holds 0x%08h, expected 0x%08h", bank_name(bank), stage[index].address,
                             memory_word(bank, stage[index].address), image_21[bank][stage[index].address]));
      for (int index = lagging.size() - 1; index >= 0; index--) begin
        int bank;
        int address;
        bank = lagging[index] / WORDS;
        address = lagging[index] % WORDS;
        if (lag_since[bank][address] < 0) begin
          lagging.delete(index);
        end else if (lag_checked && edge_count - lag_since[bank][address] >= SKIP_LIMIT) begin
          fail($sformatf("%s bank: word %0d still behind release 2.0's contents after %0d cycles", bank_name(bank),
                         address, edge_count - lag_since[bank][address]));
          lag_since[bank][address] = -1;
        end
      end
    end
  end

  // Whole memories
  function automatic void compare_memories(string when);
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < WORDS; address++) begin
        if (memory_word(bank, address) !== image_21[bank][address])
          fail($sformatf("%s: %s bank word %0d holds 0x%08h, expected 0x%08h", when, bank_name(bank), address,
                         memory_word(bank, address), image_21[bank][address]));
        if (lag_checked && image_21[bank][address] !== image_20[bank][address])
          fail($sformatf("%s: %s bank word %0d differs from release 2.0's 0x%08h", when, bank_name(bank), address,
                         image_20[bank][address]));
      end
  endfunction

  // Stimulus
  typedef struct {
    bit          valid;
    bit          clear;
    logic [9:0]  address;
    logic [31:0] channel_term;
    logic [8:0]  coverage_term;
  } slot_t;

  slot_t plan [$];
  bit hold = 1'b1;
  int unsigned seed = 32'h5eed_2101;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // Channel terms are the partition's 18-bit signed residual products, coverage terms 0 to 256
  function automatic void accumulate_terms(int address, int count, logic [31:0] channel, logic [8:0] coverage);
    repeat (count) plan.push_back(slot_t'{1'b1, 1'b0, 10'(address), channel, coverage});
  endfunction

  function automatic void accumulate(int address, int count = 1);
    repeat (count) accumulate_terms(address, 1, 32'($signed(18'(next_random()))), 9'(next_random() % 257));
  endfunction

  function automatic void clear(int address);
    plan.push_back(slot_t'{1'b1, 1'b1, 10'(address), 32'd0, 9'd0});
  endfunction

  function automatic void pause(int cycles = 1);
    repeat (cycles) plan.push_back(slot_t'{1'b0, 1'b0, 10'd0, 32'd0, 9'd0});
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #0.5;
      if (!hold && plan.size() > 0) begin
        slot_t slot;
        slot = plan.pop_front();
        op_valid = slot.valid;
        op_clear = slot.clear;
        op_addr = slot.address;
        channel_term = slot.channel_term;
        coverage_term = slot.coverage_term;
      end else begin
        op_valid = 1'b0;
        op_clear = 1'b0;
      end
    end
  end

  task automatic drain();
    wait (plan.size() == 0);
    repeat (SKIP_LIMIT + 4) @(posedge clk);
  endtask

  // Reset from mid-cycle, release just after an edge, then the clear sweep
  task automatic core_reset(int low_cycles = 8);
    int sweep;
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    tracking = 1'b0;
    hold = 1'b1;
    plan.delete();
    resets++;
    repeat (low_cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    sweep = 0;
    do begin
      @(negedge clk);
      for (int bank = 0; bank < 2; bank++)
        if (pin_b_men[bank] !== ~test_mode || pin_b_addr[bank] !== 10'(sweep) || pin_b_din[bank] !== 32'd0)
          fail($sformatf("%s bank: sweep cycle %0d writes 0x%08h to word %0d, enable %b", bank_name(bank), sweep,
                         pin_b_din[bank], pin_b_addr[bank], pin_b_men[bank]));
      sweep++;
      @(posedge clk);
      #0.5;
    end while (sweep_busy !== 2'b00 && sweep < 2 * SWEEP_CYCLES);
    if (sweep != SWEEP_CYCLES) fail($sformatf("clear sweep took %0d cycles", sweep));
    clear_model();
    compare_memories("after the sweep");
    tracking = 1'b1;
    hold = 1'b0;
  endtask

  // A word set through the memory model while nothing is in flight
  task automatic preload(int address, logic [31:0] channel, logic [31:0] coverage);
    drain();
    for (int bank = 0; bank < 2; bank++) begin
      logic [31:0] word;
      word = bank == 0 ? channel : coverage;
      set_memory_word(bank, address, word);
      value[bank][address] = word;
      image_20[bank][address] = word;
      image_21[bank][address] = word;
    end
  endtask

  initial begin
    int home;
    int other;
    int words [6];
    int last_address [2];

    home = 37;
    other = 38;
    words = '{37, 38, 101, 517, 0, 1023};

    repeat (3) @(posedge clk);
    core_reset();

    // Runs of every length around the bound, closed by another word, by one idle cycle and
    // by a gap of two
    for (int length = 1; length <= 20; length++) begin
      accumulate(home, length);
      accumulate(other);
    end
    for (int length = 1; length <= 20; length++) begin
      accumulate(other, length);
      pause();
      accumulate(other, 2);
      pause(2);
    end

    // Alternating words, distance-2 repeats, pairs and runs broken by one other operation
    for (int index = 0; index < 40; index++) accumulate(index % 2 ? other : home);
    for (int index = 0; index < 40; index++) accumulate(index % 4 < 2 ? other : home);
    for (int index = 0; index < 12; index++) begin
      accumulate(home, 3 + index);
      accumulate(other);
      accumulate(home, 2);
    end
    for (int index = 0; index < 30; index++) accumulate(index % 3 == 0 ? 517 : index % 3 == 1 ? home : other);
    drain();
    compare_memories("after the ordinary runs");

    // Readout on words just left: a clear three operations after a coalesced run, a clear
    // followed at once by a run on its word, and clears between runs of other words
    accumulate(home, 9);
    accumulate(other, 2);
    clear(home);
    accumulate(home, 7);
    accumulate(other, 3);
    pause(2);
    clear(other);
    accumulate(other, 1);
    accumulate(101, 12);
    clear(home);
    clear(517);
    accumulate(home, 6);
    pause(3);
    clear(101);
    clear(other);
    accumulate(101, 4);
    drain();
    compare_memories("after the readout cases");

    // Signed overflow in the middle of a coalesced run, on its last operation, on the write
    // the limit forces and on a single operation, both directions
    preload(200, 32'h7fff_ff00, 32'hffff_fe00);
    accumulate_terms(200, 8, 32'h0000_0040, 256);
    preload(201, 32'h8000_0100, 32'hffff_ff00);
    accumulate_terms(201, 6, 32'hffff_ffc0, 100);
    preload(202, 32'h7fff_fe80, 32'hffff_fa00);
    accumulate_terms(202, 8, 32'h0000_0040, 256);
    preload(204, 32'h7fff_ffff, 32'hffff_ffff);
    accumulate_terms(204, 1, 32'h0000_0001, 1);
    accumulate(203);
    accumulate_terms(204, 1, 32'h0000_0001, 1);
    preload(205, 32'h7fff_f000, 32'hffff_f000);
    for (int index = 0; index < 40; index++) accumulate_terms(index % 2 ? 205 : 206, 1, 32'h0000_0100, 256);
    drain();
    compare_memories("after the overflow cases");

    // Random runs on six words, with gaps and legal clears
    last_address = '{-1, -1};
    for (int index = 0; index < 700; index++) begin
      int unsigned draw;
      int address;
      int length;
      draw = next_random();
      address = words[draw % 6];
      length = 1 + (draw >> 8) % 14;
      if ((draw >> 16) % 16 == 0 && address != last_address[0] && address != last_address[1]) begin
        clear(address);
        last_address = '{address, last_address[0]};
        if ((draw >> 20) % 2 == 0) begin
          accumulate(address, length);
          last_address = '{address, address};
        end
      end else begin
        accumulate(address, length);
        last_address = '{address, length > 1 ? address : last_address[0]};
      end
      if ((draw >> 24) % 6 == 0) begin
        int gap;
        gap = (draw >> 28) % 3 + 1;
        pause(gap);
        last_address = gap == 1 ? '{-1, last_address[0]} : '{-1, -1};
      end
    end
    drain();
    compare_memories("after the random runs");

    // Core reset with sums held back: the sweep must leave every word at zero
    accumulate(home, 40);
    wait (plan.size() == 20);
    core_reset();
    accumulate(home, 9);
    drain();
    compare_memories("after the reset in a run");

    // test_mode from the edge after a run's last operation until after its write would have
    // come: both ports must stay disabled. Release 2.0 would have written the run's first
    // sums already, so a core reset must follow.
    accumulate(other, 5);
    wait (plan.size() == 0);
    @(posedge clk);
    #0.5;
    test_mode = 1'b1;
    repeat (6) @(posedge clk);
    #0.5;
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < WORDS; address++)
        lost_at_test_mode += image_21[bank][address] !== image_20[bank][address];
    core_reset();
    accumulate(other, 3);
    drain();
    compare_memories("at the end");

    // Verdict
    $display("bank review: %0d operations (%0d clears), %0d reads checked (%0d by clears), %0d writes and %0d skips by the schedule",
             operations, clears, reads_checked, clear_reads_checked, port_b_writes, skipped);
    $display("bank review: longest skipped run %0d, %0d writes forced by the limit, worst lag behind release 2.0 %0d cycles",
             longest_skip_run, forced_writes, worst_lag);
    $display("bank review: wraps channel %0d (%0d on skipped writes), coverage %0d (%0d on skipped writes), %0d clears skipped",
             wraps[0], wraps_skipped[0], wraps[1], wraps_skipped[1], skipped_clears);
    $display("bank review: %0d cycles in test_mode, %0d words behind release 2.0 when it ended, %0d core resets",
             test_mode_cycles, lost_at_test_mode, resets);

    if (!any_schedule && (longest_skip_run != SKIP_LIMIT || forced_writes == 0))
      fail("the stimulus never reached the limit of skipped writes");
    if (operations == 0 || skipped == 0 || wraps_skipped[0] == 0
        || wraps_skipped[1] == 0 || skipped_clears == 0 || clear_reads_checked == 0 || test_mode_cycles == 0)
      fail("the stimulus missed a case (see the figures above)");
    if (errors > 0) $display("bank review FAIL: %0d errors, first: %s", errors, first_error);
    else $display("bank review PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("bank review FAIL: watchdog");
    $finish;
  end

endmodule
