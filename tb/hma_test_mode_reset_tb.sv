// Release 2.1's write latency bench from an arbitrary register state, as scan shift leaves it
`timescale 1ns/1ps
module hma_test_mode_reset_tb;

  hma_write_latency_tb bench ();

  // Skip counts at the start
  // Read before the bench asserts the resets at 1 ns. With a four-state start they read x.
  int above_limit = 0;
  int unknown = 0;
  string counts = "";
  logic [2:0] start_count [20];

  `define HMA_START(INDEX, BANK) \
    initial begin \
      #0.5; \
      start_count[INDEX] = BANK.skip_count; \
    end

  `HMA_START(0, bench.dut.u_chan0.g_bank[0].u_bank)
  `HMA_START(1, bench.dut.u_chan0.g_bank[1].u_bank)
  `HMA_START(2, bench.dut.u_chan0.g_bank[2].u_bank)
  `HMA_START(3, bench.dut.u_chan0.g_bank[3].u_bank)
  `HMA_START(4, bench.dut.u_chan1.g_bank[0].u_bank)
  `HMA_START(5, bench.dut.u_chan1.g_bank[1].u_bank)
  `HMA_START(6, bench.dut.u_chan1.g_bank[2].u_bank)
  `HMA_START(7, bench.dut.u_chan1.g_bank[3].u_bank)
  `HMA_START(8, bench.dut.u_chan2.g_bank[0].u_bank)
  `HMA_START(9, bench.dut.u_chan2.g_bank[1].u_bank)
  `HMA_START(10, bench.dut.u_chan2.g_bank[2].u_bank)
  `HMA_START(11, bench.dut.u_chan2.g_bank[3].u_bank)
  `HMA_START(12, bench.dut.u_chan3.g_bank[0].u_bank)
  `HMA_START(13, bench.dut.u_chan3.g_bank[1].u_bank)
  `HMA_START(14, bench.dut.u_chan3.g_bank[2].u_bank)
  `HMA_START(15, bench.dut.u_chan3.g_bank[3].u_bank)
  `HMA_START(16, bench.dut.u_coverage.g_bank[0].u_bank)
  `HMA_START(17, bench.dut.u_coverage.g_bank[1].u_bank)
  `HMA_START(18, bench.dut.u_coverage.g_bank[2].u_bank)
  `HMA_START(19, bench.dut.u_coverage.g_bank[3].u_bank)

  `undef HMA_START

  initial begin
    #0.6;
    for (int bank = 0; bank < 20; bank++) begin
      counts = {counts, $sformatf(" %0d", start_count[bank])};
      if ($isunknown(start_count[bank])) unknown++;
      else if (start_count[bank] > 3'd5) above_limit++;
    end
    $display("test mode reset: start skip counts%s", counts);
    $display("test mode reset: %0d banks start at 6 or 7, %0d unknown", above_limit, unknown);
  end

  // Count left by shift
  // A count clears itself on the first cycle without a skip. After a random start a bank's first
  // operations come from the random pipeline, which hardly ever holds a run on one word, so the
  // start state alone does not carry a count of 6 or 7 into a run. With +skip_count=N each bank's
  // count is set to N at its first distance-1 hit after the bench's start-up instead, as a shift
  // could leave it with no core reset after it.
  int forced_count = -1;
  int forced_banks = 0;
  bit [19:0] forced = '0;

  initial
    if (!$value$plusargs("skip_count=%d", forced_count)) forced_count = -1;

  `define HMA_FORCE(INDEX, BANK) \
    always @(posedge bench.core_clk) begin \
      #0.1; \
      if (forced_count >= 0 && !forced[INDEX] && bench.hold === 1'b0 \
          && BANK.read_use_write === 1'b1 && BANK.skip_count === 3'd0) begin \
        force BANK.skip_count = 3'(forced_count); \
        forced[INDEX] = 1'b1; \
        forced_banks++; \
        if (forced_banks == 1) \
          $display("test mode reset: skip_count set to %0d in bank %0d at edge %0d", forced_count, INDEX, \
                   bench.edge_count); \
        #0.1; \
        release BANK.skip_count; \
      end \
    end

  `HMA_FORCE(0, bench.dut.u_chan0.g_bank[0].u_bank)
  `HMA_FORCE(1, bench.dut.u_chan0.g_bank[1].u_bank)
  `HMA_FORCE(2, bench.dut.u_chan0.g_bank[2].u_bank)
  `HMA_FORCE(3, bench.dut.u_chan0.g_bank[3].u_bank)
  `HMA_FORCE(4, bench.dut.u_chan1.g_bank[0].u_bank)
  `HMA_FORCE(5, bench.dut.u_chan1.g_bank[1].u_bank)
  `HMA_FORCE(6, bench.dut.u_chan1.g_bank[2].u_bank)
  `HMA_FORCE(7, bench.dut.u_chan1.g_bank[3].u_bank)
  `HMA_FORCE(8, bench.dut.u_chan2.g_bank[0].u_bank)
  `HMA_FORCE(9, bench.dut.u_chan2.g_bank[1].u_bank)
  `HMA_FORCE(10, bench.dut.u_chan2.g_bank[2].u_bank)
  `HMA_FORCE(11, bench.dut.u_chan2.g_bank[3].u_bank)
  `HMA_FORCE(12, bench.dut.u_chan3.g_bank[0].u_bank)
  `HMA_FORCE(13, bench.dut.u_chan3.g_bank[1].u_bank)
  `HMA_FORCE(14, bench.dut.u_chan3.g_bank[2].u_bank)
  `HMA_FORCE(15, bench.dut.u_chan3.g_bank[3].u_bank)
  `HMA_FORCE(16, bench.dut.u_coverage.g_bank[0].u_bank)
  `HMA_FORCE(17, bench.dut.u_coverage.g_bank[1].u_bank)
  `HMA_FORCE(18, bench.dut.u_coverage.g_bank[2].u_bank)
  `HMA_FORCE(19, bench.dut.u_coverage.g_bank[3].u_bank)

  `undef HMA_FORCE

  // Core reset alone
  // With +core_reset_only the lite and pass-through resets stay high, so that the core reset is
  // the only one after the start state, as after test_mode in the integration notes.
  initial
    if ($test$plusargs("core_reset_only")) begin
      force bench.lite_rst_n = 1'b1;
      force bench.pt_rst_n = 1'b1;
    end

  final
    if (forced_count >= 0) $display("test mode reset: skip_count set to %0d in %0d banks", forced_count, forced_banks);

endmodule
