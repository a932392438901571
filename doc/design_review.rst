==============================
Gaillardia-HMA design review
==============================

Gaillardia-HMA was reviewed as a plan before design work, against the requirements and the plan
alone, by working concrete cases through it. Cases R1 to R9 come from that review. Cases S1 and
S2 come from a second review of the refit arithmetic and of the reset scheme between the core
and lite domains. Cases E1 to E8 come from a review of release 1.1, the register ``ID`` added
by ECO, against the change request and the change itself. Cases E9 to E14 come from a review of
release 1.2, the release number changed in metal alone, worked the same way on its stage, its
layout and its testbench. Case E15 comes from a later review of release 1.2's corrected goals.
Cases T1 to T10 come from a review of the release 2.0 timing budget, written after the first
trial layout at 8.6956 ns and before closure, and case T11 records release 2.0's one change to
the testbench. Cases P1 to P21 come from a review of the release 2.1 power budget and its one
design change, write coalescing in the accumulate banks, worked case by case on the bank's RTL,
its checks and the first layout of release 2.1's partition, before release 2.1 was signed off,
and case P22 records release 2.1's one change to the testbench. Release 2.2, the memory
test, has a table of its own below. Each fix is part of
*Gaillardia-HMA specification*, or of the flow where the row says so. The last column names the
test or run that must cover the case. Test names are runs of the top-level testbench unless
stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset the partition clocks stayed gated unless a channel was enabled,
       so the sweep never reached 16 banks and the first wafer added onto their power-up
       contents.
     - high
     - Every partition gate and the coverage gate are open during reset and the sweep,
       whatever the enables, and ``smp_ready`` waits until every bank has finished.
     - ``resets``: a reset from a random start state with the channels disabled, then a
       wafer on all channels compared with the model. Gate-level runs start from random
       memory contents.
   * - R2
     - Back-to-back samples on one footprint made operation i + 2 read an address on port A
       at the edge where operation i wrote it on port B. The macro does not define that
       case, and its model would not show a lost write.
     - high
     - A read that a forwarded sum replaces is not issued, which removes every same-edge
       pair.
     - The assertion in ``hma_bank_ram`` that port A never reads the address port B writes
       on that edge, active in every run, and ``overflow``, which hits one footprint for
       thousands of samples.
   * - R3
     - The first ring of a wafer refitted on zero sums after reset (0/0 gives NaN, which
       spreads to coefficients and covariance) or on the previous wafer's last partial ring
       after a readout, with a pending switch that could fire in the new wafer.
     - high
     - The first sample of a wafer loads coefficients and covariance, clears the sums,
       cancels a pending switch and runs no refit. A ring needs at least 512 samples.
     - ``rings``: two wafers back to back with a ring boundary shortly before the readout,
       compared with the model.
   * - R4
     - A 0.15 mm spine lane had 625 tracks on Metal2 and Metal4 for about 600 to 730 wires,
       before repeaters and the pass-through flops.
     - high
     - A 0.3 mm lane, one shared scatter bus to the south with per-channel registers at
       the south end and one muxed readout bus, about 420 wires on 1,250 tracks.
     - The floorplan script's lane track count, and the first global route of the top
       showing no overflow in the lane.
   * - R5
     - With Q1.16 weights every sample added 2^16 to coverage, so a central pixel
       overflowed after about 70 ms of scanning.
     - high
     - 4-bit offsets and Q1.8 weights that still add up to exactly 1.0. The specification
       states the longest scan without overflow for both kinds of map.
     - ``overflow``: a pixel of a channel map driven to the stated count (no flag) and one
       sample past it (flag set). The coverage count of 2^24 samples is too long for the
       testbench; the coverage wrap run (``make coverage-wrap``, part of ``make signoff``)
       starts each coverage bank's word near the wrap through the SRAM model and checks the
       word and the flag at the stated count and one, two and three samples past it.
   * - R6
     - A refit that used its full time delivered coefficients two or three cycles after
       the switch sample, and a ring start exactly 512 samples later found the engine busy.
     - medium
     - Latch, refit, conversion and write take at most 480 cycles from the ring-start
       sample, the switch is at its 512th successor, and ring starts are at least 512
       samples apart.
     - ``rings``: rings of 512 and 513 samples at order 3, compared with the model, and RTL
       assertions that the refit engine is idle at a ring start and writes before the
       switch sample.
   * - R7
     - An asynchronous lite reset between core edges could clear the lite request's address
       but not its valid bit as the core captured them, writing to the wrong register, and a
       core reset could change the acknowledge under a lite read.
     - medium
     - Registers that the other domain samples take a synchronous reset from their own
       domain (completed by S2).
     - ``resets``: each reset asserted in each cycle of a core/lite register write and
       read, with the configuration read back afterwards.
   * - R8
     - The plan both refused AXI4-Lite accesses during the sweep and answered them with
       SLVERR, and a readout command counted as configuration, so it could never close a
       wafer.
     - medium
     - Nothing is accepted from the third ``lite_clk`` edge after ``core_rst_n`` falls until
       the core domain is out of reset, and an item taken at the first two edges is answered
       SLVERR with read data 0 (release 2.2; earlier releases drop the readies when the pin
       falls). During the sweep accesses
       are accepted, reads answered, and configuration writes and commands refused with
       SLVERR. ``CMD`` is not configuration.
     - ``registers``: each access kind in reset, in the sweep, with a wafer open, during a
       readout and idle, against *Gaillardia-HMA interface*.
   * - R9
     - With taps only on the north and south edges, all vertical current of the top runs on
       TopMetal1 in the spine, and a 1.0% top budget needed about half the spine's width.
     - medium
     - At least 35% of the spine's width for each rail on TopMetal1, the wider spine of R4,
       and the 1.6% shared as 1.2% for the top and 0.4% for a partition.
     - The static IR runs of the top and of the partition, with the taps as sources,
       recorded in runs/.
   * - S1
     - Single-precision RLS with forgetting diverges on a long spiral. At order 2, lambda
       0.95 and 2,000 rings with the mean rho moving by 0.0005 a ring, the covariance entry
       of c2 grows towards about 1.25e6, rounding makes x'Px negative, the update then drives
       P negative and the coefficients lose all meaning. A model with the same arithmetic
       agrees with the RTL, so short tests pass. A first guard that held lambda at 1.0 above
       a trace of 2^20 only delayed this. P lost positive definiteness after ring 859 at
       order 2 and ring 924 at order 3 (``tests/test_refit_precision.py``).
     - high
     - P is stored once as a symmetric matrix and ``s = x'Px`` is clamped at +0. While the
       trace of P exceeds 4096, lambda is replaced by 1.0 and, if LAMBDA is below 1.0, 2^-8
       is added to every diagonal entry of the updated P. Over the spiral at orders 1 to 3,
       lambda from 0.9 to 1.0 and PSCALE from 10 to 100,000, P stays positive definite and
       the background stays within 0.03 haze units of a double-precision copy of the same
       rule. The guard moves the background by up to 2.1 haze units against an unguarded
       double-precision fit. Both figures come from ``tests/test_refit_precision.py``.
     - ``tests/test_refit_precision.py``: every order, lambda and PSCALE above against the
       double-precision copy, with P checked for positive definiteness after every ring,
       and the 2^20 guard as a case that must fail. The guard in the microprogram is checked
       bit for bit against the model in ``workload``.
   * - S2
     - The synchronous resets of the core/lite crossing registers came from a reset that
       asserts asynchronously, so an assertion just before a lite edge could load a partial
       request (valid with some address bits cleared) or leave a register metastable.
     - medium
     - The crossing registers and all state that feeds them take a reset whose assertion
       and release both pass a two-flop synchronizer with no asynchronous clear. The
       minimum reset lengths include its delay.
     - ``resets``: each reset alone, in mid-traffic, at its minimum length, all together,
       from a random start and in each cycle of a core/lite transfer.

   * - E1
     - A core reset that meets a read of ``ID`` before the acknowledge must answer SLVERR
       with read data 0. The testbench never reset the core inside an ``ID`` read, so a
       lite slave that puts the identification into that answer passed all eleven runs.
     - medium
     - None in the RTL, which answers 0 in both branches. The testbench resets the core
       in each core cycle of an ``ID`` read, and of an ``ID`` read taken behind a write.
     - ``resets``: each answer is OKAY with 0x484D0101 or SLVERR with 0. Both faults were
       seen to fail it.
   * - E2
     - A write and a read of ``ID`` waiting together, and an ``ID`` read offered with a
       ``CTRL`` write, were not offered by the testbench.
     - low
     - None in the RTL. The testbench offers both pairs.
     - ``registers``: SLVERR for the write to ``ID`` and 0x484D0101 for the read, and the
       written ``CTRL`` value afterwards.
   * - E3
     - The ECO stage checked the spares beside their ties before its last legalisation
       and left them free there, and nothing read the pairing from the written layout.
     - low
     - The flow locks the release ties and spares during the antenna legalisation, and
       ``make eco-spares`` checks the written DEF and netlist: one load on each tie, an
       open spare of the other value abutting it in the same row and orientation.
     - ``eco-spares``, and ``eco-spares-test``, which moves one spare by a site and
       connects another and must fail on both.
   * - E4
     - The metal-only change of the release number had no check that it stayed in metal,
       and its procedure said that only the changed bits' wires move. A trial to 0x0102
       also moved two neighbouring nets.
     - medium
     - The integration notes give the order of the steps, say that neighbouring nets may
       be routed again, and ask for a sign-off with ``[frozen]`` ``base_layers``. No flow
       step for the change is part of release 1.1, and the item stays open there.
     - A later release's sign-off with ``base_layers`` kept and equivalence against its
       ``NUMBER``.
   * - E5
     - The changed-cone step cannot run on release 1.1's layout, since the release ties and
       the copied cells already carry the names that it would give.
     - low
     - None for release 1.1. Open in the integration notes for a later functional ECO.
     - The step stops with an error rather than writing a wrong patch.
   * - E6
     - The cone copy took a register's output net and so left out the hold buffer on
       ``acknowledge_data[1]`` that release 1.0 had in front of the read data.
     - low
     - None. Hold into the read data stays at +0.217 ns at the fast corner.
     - Sign-off ``slack`` (hold, fast corner) on the ECO, and ``make eco-paths``.
   * - E7
     - An ``ID`` read offered in the first lite cycle after a lite reset and after a core
       reset, at both phases of the release against the lite edge.
     - sound
     - None.
     - ``resets``: OKAY with 0x484D0101 after each reset.
   * - E8
     - A release tie driving the wrong bit, or a spare wired in place of its tie.
     - sound
     - None. Each tie has one load, in the read data cone of its own bit.
     - Sign-off ``equiv`` and ``rtl``, ``registers`` reading 0x484D0101, and ``eco-spares``.
   * - E9
     - The stage offered Metal1 and Metal2 before Metal1 to Metal3 and took the first range
       that routed clean. For 0x0103 the narrow range routed clean but changed the same five
       masks as the wide one, since the old wires' Via2 and Metal3 go in any case, with
       6.24 um of Metal1 and 22.92 um of Metal2 where the wide range needs a few microns.
     - medium
     - Flow: every range is routed in a session of its own, and of the clean routes the one
       with the fewest changed masks and then the least wire is taken.
     - ``make metal-route`` prints each range's masks and wire, and the one taken.
   * - E10
     - A spare moved away from its tie, a spare turned to another orientation, and a request
       for the number that the layout already has ended without a ``FAIL`` line of the
       stage, so the next range was tried and the message blamed the layers. A number
       written 0102 was read as octal (0x0042) and moved four bits.
     - low
     - Flow: the stage checks that the spare abuts its tie in the same row and orientation
       and takes a number only as 0x and one to four hex digits. Every stop prints its
       reason.
     - ``make metal-negative`` (a spare apart from its tie, the number 0102) and ``make
       metal-spares``.
   * - E11
     - No ``ID`` read was offered in the first lite cycle after power-up or after all three
       resets together. Those are the cases a chip meets first.
     - low
     - Release 1.2's testbench reads ``ID`` in the first lite cycle after both.
     - ``resets``, which fails both reads on release 1.1's number.
   * - E12
     - The moved nets and their neighbours: crosstalk and antenna. The flow's own SPEF holds
       no coupling, so crosstalk cannot be judged from it.
     - sound
     - None. With coupling kept, bit 1's net rose from 0.730 to 1.020 fF of coupling, at most
       0.338 fF to one neighbour (16% of its total). A tie's net is static, so it adds no
       noise, and a glitch on it could not exceed 0.2 V even undriven. The new wires reach
       one gate of 0.24 um2 with about 2.4 um2 of metal, against a ratio of 200.
     - ``make metal-coupling``, and sign-off ``antenna`` on release 1.2.
   * - E13
     - A spare in a flipped row (bit 0's pair sits in an FS row, bit 1's in an N row), and a
       spare whose orientation differs from its tie's.
     - sound
     - None. Both new pin ends land inside the mirrored pin shapes, and 0x0103, 0x0100 and
       0x8102 routed clean. A spare turned to N beside its FS tie is refused by the stage
       (E10) and by the tie check.
     - ``make metal-spares`` and sign-off ``lvs`` on release 1.2.
   * - E14
     - A request for a bit whose pair is broken: spare missing, spare of the tie's value,
       spare on a dangling net, spare on another bit's net, tie and spare on one net. Also
       the same pairs when the request leaves that bit alone.
     - sound
     - None. Each stops the stage with its reason when the bit changes. A pair that drives
       twice stops it whatever is asked, and the other faults let a request that keeps the
       bit go on.
     - ``make metal-negative`` (missing spare, spare of the tie's value) and ``make
       metal-spares-test`` (a pair that drives twice).
   * - E15
     - Release 1.2's goals against wrong changes from 0x0101: a spare put into use on a bit
       that must stay, a bit left on its tie, a tie taken out of the layout, a cell resized
       or moved (fill and the open ties included), and a third net or a neighbour's wire
       rerouted.
     - sound
     - None. The goals count connected cells. 0x0101 and 0x0102 differ in bits 0 and 1, so
       exactly 2 cells added, 2 removed and at most 2 nets rerouted are right. One spare too
       many gives 3 added, a bit left alone gives 1, and a neighbour's wire gives 3 rerouted
       nets. A tie taken out, or a moved or resized cell, fails the frozen ``placement`` or
       ``base_layers`` item, which also see the open ties and fill that the netlist figures
       miss. The wrong pair of bits (0x0104) keeps every count at 2 and is left to
       equivalence. Another number needs its goals set again (open item).
     - ``make signoff-metal`` on run release-7: ``goals`` items ``cells_added``,
       ``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted``;
       ``frozen`` items ``placement`` and ``base_layers``; ``equiv`` and ``rtl``.
   * - T1
     - Delaying the SRAM capture registers' clock was said to help hold into them. It costs
       hold into them instead, and the tight hold paths into ``read_word`` are the scan
       inputs (+0.135 ns on ``read_word[28]/SCD`` at release 1.0).
     - medium
     - The budget's text is corrected. Closure did not need the delay: the read capture
       closed with the tree as built, so no capture register's clock was moved.
     - Sign-off ``slack`` at the fast corner in both modes on hma_chan-fast, and flat
       timing's shift hold.
   * - T2
     - The coverage adder decision was left until sign-off, though release 1.0 lost 0.37 ns
       between the layout's estimate and flat timing on that path, and synthesis never saw
       that the upper 23 bits only increment, since the term registers were 32 bits wide.
     - high
     - Release 2.0's bank takes the term width as a parameter. The coverage banks carry 9-bit
       terms and add them with a 9-bit adder whose carry selects the upper word or its
       increment, in the same cycle, and keep the 33rd bit for the wrap flag.
     - Top testbench ``overflow`` and ``edges``, ``make r2-coverage-wrap``, sign-off
       ``equiv`` on hma_top-fast, and the class ``coverage accumulate loop`` of ``make
       r2-class-slack``.
   * - T3
     - The trial column of the budget mixed placed and routed figures and did not name its
       run.
     - medium
     - The budget gives routed figures with propagated clocks and names each run.
     - ``make r2-class-slack``, figures in the budget's tables.
   * - T4
     - The release 1.0 column came from the layout's wire estimate, not from sign-off, and
       differed from it both ways.
     - low
     - The budget shows the sign-off figure beside the estimate for each class.
     - Release 1.0's sign-off timing reports, read class by class.
   * - T5
     - The SRAM read arithmetic holds (0.267 ns after the macro's derated 7.815 ns and the
       flop's 0.322 ns setup), and most of the skew against it is derate on the branches that
       the macro and its capture registers do not share.
     - medium
     - None was needed. The read capture closed at +0.2 ns or better at sign-off, so the
       shared branch and the useful skew stay as the fallbacks that the budget names.
     - Sign-off ``slack`` on hma_chan-fast and hma_top-fast; flat timing.
   * - T6
     - The AXI4-Lite figure was given as a floor where it is a ceiling, and the class's worst
       paths run from lite to core, which the text left out.
     - low
     - The text names lite-to-lite, lite-to-core and core-to-lite paths and gives the bound.
     - ``make r2-class-slack``; sign-off ``slack``.
   * - T7
     - The crossing margin quoted for the 4.0/4.0 split belongs to the scan ports. The data
       crossings keep far more.
     - low
     - The text separates the two. The split stands.
     - Sign-off ``slack`` on both levels of release 2.0.
   * - T8
     - Nothing checks the SRAM's own cycle time at 8.6956 ns. Its Liberty view has no
       minimum period, and the derated access takes 90% of the period.
     - medium
     - Listed as unchecked in the budget, with its reason. The kit gives no figure.
     - None available (open item).
   * - T9
     - Endpoint groups that do not limit the clock were missing from the budget, and one
       class pattern repeated the read capture.
     - low
     - The budget lists them with their estimates; the class pattern excludes ``read_word``.
     - ``make r2-class-slack``.
   * - T10
     - The thin classes (readout ``m_axis_tready``, background multiplier, refit multiplier)
       had no fallback, and the latency headroom was not stated.
     - medium
     - The refit multiplier gets operand registers of its own, and the partition's synthesis
       and repair work to a wider margin. Latency stays 15 of 20 cycles, so a pipeline stage
       remains the fallback for the background evaluator.
     - Flat timing at both corners and modes (``make r2-flat-timing``); ``make r2-latency``.
   * - T11
     - Release 2.0 reads 0x484D0200 in ``ID``. Release 1.2's testbench expects 0x484D0102.
     - sound
     - The testbench's one change is the expected ``ID`` in ``tb/hma_tb_pkg.sv``
       (``eco/release-2.0/tb.patch``, one line). The model's release number changes with it
       (``eco/release-2.0/model.patch``), and the registers case, which the model writes,
       changes in its two ``ID`` reads (``eco/release-2.0/cases.patch``, written by
       ``tests/gen_cases.py`` from the patched model). The runs and their lengths are release
       1.2's, at 8.6956 ns.
     - Top testbench ``registers`` and ``resets`` on hma_top-fast; ``make r2-function``.
   * - P1
     - Runs of 1 to 20 operations on one word, each closed by another word, by one idle cycle
       or by two. A run of n must write ceil(n / 6) times, the sixth operation after five
       skips must write, and the memory must reach release 2.0's contents within five cycles
       and hold them at the end of every run.
     - none
     - None needed. The port B enable matched the model on every cycle, 562 writes were forced
       by the limit, no skipped run exceeded five, and no word lagged release 2.0's contents
       by more than five cycles.
     - ``make lp-bank-review`` (``tb/hma_bank_review_tb.sv``, a channel and a coverage bank
       against a model, 5,763 operations); ``make lp-write-latency`` (worst 20 cycles for the
       partitions' banks and 17 for coverage).
   * - P2
     - Alternating words (A B A B), pairs (A A B B), runs broken by one other operation
       (A A A B A A) and three words in turn. A skip without a distance-1 hit, or a
       distance-2 forward from a sum that was never written, would corrupt the map.
     - none
     - None needed. A write is skipped only when the next operation is an accumulate on the
       same word, so an operation at distance 2 from a skipped one is at distance 1 from its
       successor and takes the write register. Every memory read returned the model's word.
     - ``make lp-bank-review`` (1,426 memory reads compared, 94 of them by clears; copies that
       skip on any operation or on a distance-2 hit fail on read data alone); top testbench
       ``workload``, ``edges`` and ``rings`` on release 2.1's RTL at 8.6956 ns.
   * - P3
     - A write skipped on the last cycle before an idle gap would leave a sum in the write
       register after the partition's clock gate closes or the readout drains.
     - none
     - None needed. The skip needs the next operation in the following cycle, so the last
       operation before a gap always writes, at the edge where release 2.0 writes it. No sum
       outlives the pipeline, and neither ``st_busy`` nor the readout's drain
       (``samples_in_flight`` over all sixteen stages) needs a change.
     - ``make lp-bank-review`` (every run length closed by one and two idle cycles);
       ``make lp-write-latency`` (runs closed by an idle cycle).
   * - P4
     - A core reset 20 operations into a 40-operation run, with a coalesced sum held back.
       The reset also raises port B's enable asynchronously in a skipped cycle, since
       ``sweep_active`` resets to 1, where release 2.0 kept it high.
     - none
     - None needed. The reset clears both stages and ``skip_count``, and the sweep then writes
       zero to every word, as it overwrote release 2.0's written sums. A marginal write at the
       edge of the reset can only reach a word that the sweep writes again.
     - ``make lp-bank-review`` (every sweep write checked, then all 2,048 words of both banks
       zero); ``make lp-write-latency`` (reset in a run); top testbench ``resets`` on release
       2.1's RTL.
   * - P5
     - A readout clear within two operations of an accumulate on its word would read the
       memory while the sum is held back.
     - none
     - None needed. Such a clear is illegal, and ``hma_bank`` asserts on it. The write before a
       clear is never skipped, because ``read_use_write`` excludes clears. A clear three
       operations after a coalesced run read the run's final sum.
     - ``make lp-bank-review`` (a clear three operations after a nine-operation run); the bank
       assertion, which fails the run (a copy of the bench with one clear a cycle earlier
       fails); top testbench ``workload`` and ``readout_backpressure`` on release 2.1's RTL.
   * - P6
     - An accumulate directly after a clear of the same word skips the clear's write of zero.
     - none
     - None needed. The accumulate takes zero from the write register and writes 0 + term,
       and the clear's own read is unaffected. The case cannot arise in the top, where samples
       resume only after the last beat, and the bank handles it all the same.
     - ``make lp-bank-review`` (24 skipped clears, each followed by a run on its word).
   * - P7
     - Readout commanded while accumulation is running or has just stopped.
     - none
     - None needed. ``smp_ready`` falls on the cycle after the command, the sequencer waits for
       ``samples_in_flight``, and ``hma_chan`` asserts that a sample and a readout request never
       share a cycle. Coalescing adds no stage, so the drain covers every held-back sum.
     - Top testbench ``workload``, ``rings``, ``registers`` and ``readout_backpressure`` on
       release 2.1's RTL; partition testbench in the sign-off of hma_chan-lp (``bench``, 10 of 10);
       ``make lp-write-latency`` (a readout commanded in a run).
   * - P8
     - Overflow on a skipped write, on the write forced by the limit and on a single
       operation, in both signs for the channel maps and at 2^32 for coverage. A skip must not
       change whether or when a sticky flag is set.
     - none
     - None needed. ``wrapped`` comes from the same base and term on every operation, written
       or not, and is registered one cycle after the add as in release 2.0, so the sticky flags
       of ``hma_chan`` and ``hma_coverage`` rise on the same cycle.
     - ``make lp-bank-review`` (``overflow`` compared on every cycle, 10 wraps, 4 of them on
       skipped writes; a copy with the flag tied low fails on all 10); top testbench
       ``overflow`` and ``make lp-coverage-wrap`` on release 2.1's RTL.
   * - P9
     - ``test_mode`` held, and scan shift. Capture is not a supported mode (*Gaillardia-HMA
       integration notes*, section Modes). Each bank adds three ``skip_count`` flops, 12 a
       partition and 12 in the top, while the section Scan chains of the integration notes
       still gives release 1.0's lengths (731 flops a partition chain).
     - low
     - The skip only lowers port B's enable, and ``hma_bank_ram`` holds both enables low in
       ``test_mode``, so nothing new reaches the macro. The integration notes give release
       2.1's chain lengths from its scan check.
     - ``make lp-bank-review`` (both enables low at both macros in ``test_mode``; a copy of
       ``hma_bank_ram`` without the gate on port B fails); ``make lp-scan-chan`` and
       ``lp-scan-top`` in ``make lp-signoff`` (not run in this review).
   * - P10
     - ``test_mode`` entered on the edge after a run's last operation. Writes stop at once in
       both releases, but release 2.1 had held back the whole run where release 2.0 had
       written its first three sums. After shift every register is arbitrary, and a
       ``skip_count`` of 6 allows seven skips and 7 allows six, since the bank compares with
       ``!=``. The count clears on the first cycle without a skip, so only the first run after
       shift can exceed the bound.
     - low
     - The integration notes state that ``func`` after ``test_mode`` starts with a core reset,
       whose sweep clears both releases alike (no document says so today, for any release).
     - ``make lp-bank-review`` (the run cut by ``test_mode`` leaves both words behind release
       2.0, and the reset after it clears them); ``make lp-test-mode-reset`` (the write latency
       check from 12 random two-state starts of hma_top, 60 of the 240 skip counts at 6 or 7,
       each followed by a core reset alone: every term within 20 cycles, with the figures of the
       four-state run) and ``make lp-test-mode-reset-negative`` (counts of 6 and 7 set at each
       bank's first run, with no reset after them: 32 and 16 terms late, worst 22 and 21
       cycles). A count also clears itself on the first cycle without a skip, so a copy of the
       bank whose reset leaves ``skip_count`` alone passes as well (four seeds run).
   * - P11
     - Port B's enable at 115 MHz, with the skip compare and two more gates in front of
       ``B_MEN``.
     - none
     - None needed. On the partition's layout of trial lp-1, sign-off gives ``B_MEN`` at
       least +5.523 ns of setup at the slow corner (release 2.0: +6.370 ns), with
       ``skip_count[0]`` starting the worst path in two banks, and at least +0.164 ns of hold
       at the fast corner (release 2.0: +0.114 ns). The read capture still binds (+0.271 ns).
     - Sign-off ``slack`` of hma_chan-lp. The coverage banks (+5.091 ns of setup in release
       2.0's top) wait for the top's sign-off in ``make lp-signoff``.
   * - P12
     - The budget's area of about 280 µm² a bank, 1,120 µm² a partition.
     - none
     - None needed. Synthesis of the partition grew by 30 cells, 12 of them registers, and by
       37 µm² (18,888 to 18,918 cells by sign-off's count), so the budget's figure is an upper
       bound. The cell area of the routed partition fell from 388,831 to 383,326 µm², because
       its clock tree came out with smaller buffers (P13).
     - Synthesis logs of ``make r2-synth-chan`` and ``make lp-synth-chan``; sign-off ``size``
       of hma_chan-fast and hma_chan-lp.
   * - P13
     - The estimate keeps every cell other than the SRAMs and the skip logic at release 2.0's
       figure, but release 2.1 is a new layout. In trial lp-1 the partition in place draws
       30.50 mW against 34.53 mW estimated. The SRAMs match (8.107 mW against 8.104 mW), and
       the clock buffers make up most of the 3.9 mW difference. Release 2.0's tree has 254
       ``buf_16`` and 199 ``buf_8`` cells, release 2.1's 486 ``buf_4``, 28 ``buf_8`` and 12
       ``buf_16`` cells, which draw 9.46 and 5.46 mW on the partition's own testbench
       (sign-off ``power``, 55.61 and 30.64 mW in all). The budget names the tree as a risky
       measure for later, and the rebuilt tree changes it anyway.
     - low
     - The measured section of the budget reports coalescing and the tree change apart, and
       the record of release 2.1 compares the tree's power, insertion delay and the read
       capture's slack with release 2.0's.
     - Sign-off ``power`` of hma_chan-lp, on its own testbench and in place (workload);
       ``make lp-power-breakdown`` on release 2.1's runs (not yet run).
   * - P14
     - The idle and two-channel ratios as full load falls. The two-channel estimate applies
       the workload's write ratio to the ``two_channel`` run, which was not counted.
     - low
     - The estimate holds. Counted on the ``two_channel`` run of both releases, the twelve
       running banks write 20.66% as often as in release 2.0, against 20.61% assumed, which
       moves 109.0 mW by 0.04 mW (60.9%). Idle stays at 13.005 mW and reaches 15% only below
       86.7 mW of full load. ``flow/bank_counts.py table`` refuses the ``two_channel`` logs,
       because the disabled partitions' banks have no edge in the window, so it should accept
       such banks and ``make lp-bank-counts`` should count ``two_channel`` too.
     - ``make signoff-power`` on release 2.1's layouts in ``make lp-signoff`` (not yet run).
       The two-channel count here is a run of ``hma_tb`` with ``tb/hma_bank_counts.sv`` bound,
       as ``make lp-bank-counts`` makes for ``workload``.
   * - P15
     - How far the 20% rests on the workload's runs of 11.3 operations a word.
     - none
     - None needed. By the budget's method the target holds while port B writes at most 56.9%
       of the operations, which runs of about 1.8 operations on average give. The workload is
       the specification's full load, and it writes 20.6%.
     - ``make lp-bank-counts`` (lp-bank-counts-1).
   * - P16
     - The limit of five spends the whole latency headroom of the channel maps (20 of 20
       cycles). *Gaillardia-HMA release 2.0 timing budget* keeps a stage in the background
       evaluator as the fallback on the strength of that headroom, and the budget under review
       does not say that the fallback is gone.
     - medium
     - The limit stays five, and the budget and the specification state that the channel maps
       have no latency left (coverage keeps 3 cycles), so a later pipeline stage in the channel
       path must lower the limit with it. Counted on ``workload`` with a limit of four, port B
       writes 24.1% as often as release 2.0, which gives about 183.7 mW (-35.4%) by the
       budget's method; a limit of three gives 28.7% and about 189.8 mW.
     - ``make lp-write-latency`` and ``make lp-write-latency-negative`` (set to the chosen
       limit).
   * - P17
     - The mutant check of hma_chan-lp (trial lp-1) leaves two survivors in the new counter:
       bit 2 of ``skip_count + 1`` inverted, which lowers the limit to one (46,200 port B
       writes instead of 18,900 in the write latency check's stimulus), and bit 0 of the
       incremented value inverted, which holds the count at zero and removes the limit.
       Neither is visible at the ports, and the write latency check catches only the second.
     - medium
     - ``make lp-bank-review``, which checks port B's enable against the schedule on every
       cycle, joins ``make lp-signoff`` and is named as the cover of both survivors.
     - ``make lp-bank-review`` and ``make lp-bank-review-negative`` (a limit of four fails,
       while the write latency check passes it; a copy with the first mutant's change fails
       too, which was run in this review but is not among the negative runs).
   * - P18
     - The assertion in ``hma_bank_ram`` sees only the writes that are made, so a read that met
       a held-back sum would go unflagged.
     - none
     - None needed. A held-back sum of a word exists only while the word's next operation is
       one cycle behind, and every operation within two of it forwards, so no read can meet
       it. The assertion still guards every write that is made.
     - ``make lp-bank-review`` (every memory read against the model; the copies that skip
       wrongly fail on read data with the write checks turned off).
   * - P19
     - Disabled channels, and the sweep after a core reset with channels disabled.
     - none
     - None needed. A disabled channel's partition receives no operation and its gate stays
       closed, so its skip logic is idle, and the sweep runs whatever the enables.
     - Top testbench ``two_channel``, ``rings`` and ``partitions`` on release 2.1's RTL.
   * - P20
     - *Gaillardia-HMA specification*, section Clock gating and power, says that synthesis
       adds gates for register enables, but release 2.0's netlists hold only the six root
       gates (``sg13g2_slgcp_1``), as the budget says. The same section expects the SRAMs to
       take about two thirds of full load, and after coalescing they take 23% by the budget's
       estimate.
     - low
     - The section says that register enables are mapped as multiplexers, and its SRAM share
       follows the measured release.
     - None (document).
   * - P21
     - The budget's runs lp-breakdown-1 and lp-bank-counts-1 are not in the table of runs.
       "21.263 mW in each partition" is the fall per level, while 8.104 mW a partition and
       8.065 mW in the top remain. The specification gives the readout rule as the reason that
       no clear meets a held-back sum, where it is the exclusion of clears from
       ``read_use_write`` that keeps the write before a clear.
     - low
     - The runs are recorded, and the two sentences are reworded.
     - None (document).
   * - P22
     - Release 2.1 reads 0x484D0201 in ``ID``. Release 2.0's testbench expects 0x484D0200.
     - sound
     - The testbench's one change is the expected ``ID`` in ``tb/hma_tb_pkg.sv``
       (``eco/release-2.1/tb.patch``, one line). The model's release number changes with it
       (``eco/release-2.1/model.patch``), and so do the two ``ID`` reads of the registers case
       (``eco/release-2.1/cases.patch``, written by ``tests/gen_cases.py`` from the patched
       model). The runs and their lengths are release 2.0's, at 8.6956 ns.
     - Top testbench ``registers`` and ``resets`` on hma_top-lp; ``make lp-function``.

Checked and found sound in the first review: the pixel split and bank mapping (map centre and
clamped edges included), forwarding at distances 1 to 3, the SRAM read path and hold, the
latency of 15 of 20 cycles, the gate opening before the first sample, the readout mapping, the
pin counts on the north, south and partition edges, the AXI4-Lite pins at the channel mouth
(tight), the port budgets after uncertainty, the pass-through span, and the idle and
two-channel power estimates (the latter with a thin margin).


Release 2.2: memory test
------------------------

Cases R10 to R13 come from a review of the plan for the memory test, against the requirements,
the plan, the specification and interface documents, the RTL of release 2.1, the kit's SRAM
datasheet, Liberty view and behavioural model, and the locked cases. Cases M1 to M10 come from a
second review of the written specification (sections Memory test and Memory test registers and
the rules they touch) with the plan, worked edge by edge from the documents without the
RTL. Cases M11 to M14 were found while the specification and the RTL were written.
Bench names are files in ``tb/``, and ``name/run`` is a run of a bench.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - March C- leaves every word at its background's "0". With the checkerboard last, every
       map held the checkerboard after a test, and the next wafer, or a readout with channels
       disabled, read it.
     - high
     - The checkerboard passes run first and the solid ones last, so every word of all 20
       SRAMs ends at zero.
     - ``hma_mbist_tb/clean``: a test with two channels disabled, a readout of every map with
       all channels enabled, and a wafer compared with the model.
   * - R11
     - New ``mb_`` ports on the partition left ``mb_start`` floating in the locked partition
       bench (unknown ``*_BIST_EN`` in the four-state reset run) and broke the top's scan stub.
     - high
     - The partition keeps release 2.1's ports. Its test starts by a configuration write to
       word 6, busy joins ``st_busy`` and the results come back on ``st_coef`` after a write to
       word 7.
     - The locked partition runs and the top's scan run on 2.2's netlists (hma_chan-bist and
       hma_top-bist sign-off, ``make bist-signoff``), and ``hma_chan_mbist_tb``.
   * - R12
     - The datasheet allows no access in the cycle before or after ``*_BIST_EN`` changes, but an
       asynchronous core reset in an "r0 w1" element cleared it in the cycle after a live read
       and write.
     - high
     - The reset clears ``*_BIST_MEN`` at once and ``*_BIST_EN`` through two plain flops,
       two or three edges later. ``test_mode`` changes only in reset. An assertion at every
       macro checks the rule in every RTL run.
     - ``hma_mbist_tb/resets``: a core reset in successive cycles of one march element, then the
       sweep and a wafer compared with the model.
   * - R13
     - A start decided on the edge that took it could meet a first sample, whose writes the
       macros then ignored, and a second start during a test had no defined result.
     - high
     - A start is decided a cycle ahead with ``smp_ready`` low at its edge, and refused with
       SLVERR while a test runs.
     - ``hma_mbist_tb/meet``: a start and a first sample at each relative edge from -2 to +2,
       and a second start in mid-test.
   * - M1
     - Two tests in a row with a fault in the first: nothing said that the controllers clear
       their sticky bits and first failure, so the second could report stale fails.
     - medium
     - A controller clears its fail bits and first failure when its start is taken
       (specification, section Memory test, Partition).
     - ``hma_mbist_faults_tb``, a faulty test followed by a clean one.
   * - M2
     - The sweep starts a cycle later in release 2.2, and nothing said that ``st_busy``,
       ``STATUS`` bit 0 and the top's sweep flag stay high through the reset and the waiting
       cycle. Read otherwise, ``smp_ready`` could rise for a cycle before the sweep and the
       locked partition case ``resets`` would fail.
     - medium
     - A bank counts as sweeping from the reset's assertion to its last sweep write
       (specification, section Resets), as the bank's RTL does.
     - Locked partition run ``resets`` and top run ``resets`` on release 2.2.
   * - M3
     - A stuck functional address bit at one macro pin escapes both the test, which uses the
       BIST pins, and scan, which observes nothing whose only load is a macro pin.
     - medium
     - Listed as not detected. A functional pattern that reaches every word would catch it;
       none is defined for production test, which is listed as a weakness.
     - None (document).
   * - M4
     - A partition whose controller never ran returns a zero result word, which read as a pass.
     - low
     - The result word has a finished bit, and the top counts a partition without it as failed
       in all four of its SRAMs.
     - ``hma_chan_mbist_tb`` (finished bit). The top's handling of a partition that never ran
       is not exercised by a bench.
   * - M5
     - The checkerboard was said to detect coupling between bits of a word, but every write
       flips all 32 bits together, and the column multiplexing may place logical neighbours
       apart.
     - low
     - The claim is narrowed to state coupling between neighbouring bits of a word.
     - ``hma_mbist_faults_tb`` (coupling between two bits of a word).
   * - M6
     - ``test_mode`` rising a few nanoseconds after a core reset that stops a test forces
       ``*_BIST_EN`` low next to a live access.
     - low
     - ``test_mode`` rises only after ``core_rst_n`` has been low for 8 core cycles.
     - None (a rule for the integrator, in the integration notes).
   * - M7
     - Leaving shift with only the core domain in reset lets state shifted into the lite
       domain reach the core on its first edge out of reset.
     - low
     - All three resets are low whenever ``test_mode`` changes.
     - ``hma_mbist_tb/scan``.
   * - M8
     - For a start caught by a lite reset, the outcome turns on an acknowledge that the ports
       do not show.
     - low
     - The order is free, and software reads ``MBIST_STATUS`` to learn the outcome
       (interface, section Requests that meet).
     - None (document).
   * - M9
     - Partition rules were missing: a start while ``st_busy`` is high, inputs during a
       test, the tie between banks, the reset value of the word 7 selection, the result word in
       mid-test, and the partition's run time.
     - low
     - One sentence each in the specification's Partition part, and an assertion in the
       partition against samples, scatters and readout requests during its test.
     - ``hma_chan_mbist_tb``.
   * - M10
     - The ``*_BIST_EN`` rule gave no edges, the run time no end points, the Readout section
       did not refuse a command during a test, and the run time was given at 115 MHz beside
       the 103 MHz clock table.
     - low
     - The rule is stated in edges k, k + 1 and k + 2, the run time from the edge that takes
       the start to the edge that sets done, and the sections are aligned.
     - The assertion in ``hma_bank_ram``, and ``FIGURE mbist_cycles`` of
       ``hma_mbist_tb/clean``.
   * - M11
     - Release 2.1's bank held port B enabled on word 0 throughout a core reset, since its
       sweep state reset to active. With the test's enable falling two edges into a reset in
       mid-test, the macro would switch its clock beside a live write.
     - high
     - The bank waits in reset with port B off and writes word 0 at the second edge after the
       release. ``smp_ready`` still rises within 1040 core cycles.
     - ``hma_mbist_tb/resets`` with the assertion active, and the locked ``resets`` runs.
   * - M12
     - The top borrows ``st_coef`` to collect the results, so a ``COEF_CUR`` read during a test
       could return a result word.
     - low
     - ``COEF_CUR`` reads 0 while a test runs.
     - ``hma_mbist_tb/refusals``.
   * - M13
     - The fail bit and the result words changed during the merge, a few cycles before done.
     - low
     - ``MBIST_FAIL`` and ``MBIST_FIRST`` read 0 and fail is 0 until done.
     - ``hma_mbist_program_tb`` and ``hma_mbist_tb/clean``.
   * - M14
     - When ``test_mode`` falls, the enable flops may hold ones from scan, so ``*_BIST_EN`` can
       pulse.
     - low
     - The pulse comes with every memory enable held low by the reset, and ``core_rst_n`` stays
       low 8 core cycles after ``test_mode`` falls.
     - ``hma_mbist_tb/scan``.

Checked and found sound in the memory test reviews: a test on an idle block followed by a
wafer, a start against a wafer, a readout, its drain, the sweep and a running test (a pending
coalesced write or a running refit cannot exist at a start), a core reset in mid-test against
the 1040-cycle bound, a lite reset in mid-test, an access in the first cycle after either reset,
every register kind during a test, the root clock gates and the collection waits, the free
words 6 and 7 of the locked partition cases and the 0xFFFFFFFF writes of the locked top cases,
the enable pulse on leaving shift, the run time, the result encoding and its example, the
partition's pin space, the cells against the ceilings, the BIST pins' setup and hold, the read
arc of a BIST read with both clock pins on one leaf, and the port B capture register.
