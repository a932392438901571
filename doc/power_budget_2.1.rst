=========================================
Gaillardia-HMA release 2.1 power budget
=========================================

Release 2.1 is release 2.0 with less power at full load and the same function, clocks and
limits. It must draw at least 20% less than release 2.0 at full load, that is at most 227.6 mW
of release 2.0's 284.5 mW (cell and SRAM power without the pass-through stages, as
*Gaillardia-HMA specification*, section Clock gating and power, counts it). Release 2.1 takes
one measure, write coalescing in the accumulate banks, which we estimate at 179.0 mW, 37% below
release 2.0. Six other measures were sized against the same figures and are left for later.

Runs
====

Every figure below names one of these runs or is estimated from them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - release-8
     - Release 2.0's sign-off on a clean clone of commit 563b719, with the power checks of the
       full-load, two-channel and idle testbench runs at both levels (layouts a3291ff5d3c7 and
       bff9646ae978) at the typical corner with extracted parasitics
   * - lp-breakdown-1
     - ``flow/power_breakdown.py`` on release-8's power runs (``make lp-power-breakdown`` with
       ``BREAKDOWN_RUNS`` set to them)
   * - lp-bank-counts-1
     - ``make lp-bank-counts``, one RTL run of testbench run ``workload`` at
       ``+period_ns=8.6956`` for each release with ``tb/hma_bank_counts.sv`` bound into every
       ``hma_bank``

The breakdown splits every instance of a power run into a unit and a class. A unit is the
top-level instance that the cell's name places it in (``u_refit``, ``g_bank[2]``), with the
coverage banks taken one by one. Cells that synthesis and the layout flow named themselves
(repeaters, clock buffers, most logic) go to the units whose named cells their outputs reach,
in proportion to the number of paths, so a clock buffer is shared among the units of its sinks.
The classes of the standard cells are the power check's own groups: clock tree (the buffers and
gates on clock nets), registers and combinational logic. The SRAMs are split with the macro's
Liberty view, in which each state of a clock pin (read, write, or enable low) has its own
energy. That energy is paid at the clock's rate times the probability of the state, taken from
the annotated duties of ``A_MEN`` and ``B_MEN``. This is how the power check itself counts
them, so the split adds up to its figure. "SRAM pins" is the rest of the macro's power, on its
address, data and enable pins and its outputs.

Release 2.0's full load
=======================

Full load is the top's own power without the pass-through stages plus four times the
partition's power measured in place (run release-8, lp-breakdown-1). All figures are in mW.

.. list-table:: Full load by level and class
   :header-rows: 1
   :widths: 22 9 9 9 9 11 11 10 10

   * - Level
     - SRAM read
     - SRAM write
     - SRAM clock, pins and leakage
     - Clock tree
     - Registers
     - Comb.
     - Total
     - Share
   * - Top's own
     - 1.978
     - 27.045
     - 0.305
     - 9.394
     - 19.617
     - 3.614
     - 61.954
     - 21.8%
   * - 4 x partition
     - 7.869
     - 108.125
     - 1.473
     - 37.829
     - 58.062
     - 9.172
     - 222.531
     - 78.2%
   * - Full load
     - 9.847
     - 135.170
     - 1.780
     - 47.223
     - 77.679
     - 12.787
     - 284.485
     - 100%
   * - Share
     - 3.5%
     - 47.5%
     - 0.6%
     - 16.6%
     - 27.3%
     - 4.5%
     - 100%
     -
   * - Pass-through, left out
     -
     -
     -
     - 1.194
     - 3.426
     - 6.112
     - 10.732
     -

With the pass-through the full load is 295.2 mW, the power check's figure of the top. SRAM
writes alone take almost half of full load. A write costs 58.9 pJ on ``B_CLK`` and a read
48.3 pJ on ``A_CLK`` in the typical view, but at full load every bank writes on 99.8% of the
cycles and reads on only 8.8% of them, since the forwarding serves the rest. The clock tree and
the registers together take another 44%, and most of that is clock power. A register whose
output never toggles in the window still draws about 5.0 µW at 115 MHz (run release-8), and the
core-clock units' averages lie between 4.4 µW (refit engine) and 6.7 µW (CORDIC).

.. list-table:: Full load by unit
   :header-rows: 1
   :widths: 34 10 12 12 12 10 10

   * - Unit
     - Registers (count)
     - SRAM
     - Clock tree
     - Registers
     - Comb.
     - Total
   * - partition banks ``g_bank[0..3]``, 16
     - 3,200
     - 117.467
     - 10.642
     - 16.561
     - 5.012
     - 149.683
   * - coverage banks ``u_coverage.g_bank[0..3]``
     - 616
     - 29.328
     - 1.581
     - 3.261
     - 0.460
     - 34.630
   * - refit engines ``u_refit``, 4
     - 5,340
     -
     - 16.541
     - 23.394
     - 0.954
     - 40.890
   * - background evaluators ``u_background``, 4
     - 1,280
     -
     - 3.942
     - 6.973
     - 2.402
     - 13.318
   * - partitions' own registers and logic, 4
     - 1,576
     -
     - 4.914
     - 8.053
     - 0.311
     - 13.279
   * - ring sums ``u_ring``, 4
     - 556
     -
     - 1.789
     - 3.081
     - 0.492
     - 5.362
   * - channel feeds ``g_channel[0..3]``
     - 756
     -
     - 2.038
     - 4.279
     - 0.629
     - 6.947
   * - ``u_registers``
     - 849
     -
     - 1.777
     - 4.215
     - 0.005
     - 5.996
   * - ``u_cordic``
     - 437
     -
     - 1.131
     - 2.907
     - 1.748
     - 5.786
   * - ``u_readout``
     - 596
     -
     - 1.256
     - 2.950
     - 0.006
     - 4.212
   * - ``u_sample_input``
     - 210
     -
     - 0.711
     - 1.251
     - 0.294
     - 2.255
   * - rest of the top
     - 187
     -
     - 0.900
     - 0.755
     - 0.473
     - 2.128

The twenty banks take 184.3 mW, 65% of full load, and 146.8 mW of it in their SRAMs. Each
partition bank draws 9.31 to 9.38 mW, of which 7.34 mW in its SRAM (6.76 mW in writes and
0.49 mW in reads).
The refit engines come next with 40.9 mW, although they work only between ring ends.

Operation counts at the banks
=============================

In the workload the footprint moves slowly over the map, so each bank sees runs of operations on
one word. The first operation of a run reads the SRAM, and the others take the sum of the
operation one ahead from the write register. The four partitions receive the same addresses,
so ``u_chan1`` to ``u_chan3`` count exactly as ``u_chan0`` does. The coverage banks take the
same footprint three cycles earlier (12 cycles from the sample instead of 15), so three more of
their operations fall in the window (run lp-bank-counts-1, power window 22,511.2 to
74,711.2 ns, 5,998 bank clock edges).

.. list-table:: Power window, per bank
   :header-rows: 1
   :widths: 22 11 8 12 12 11 11 13

   * - Bank
     - Operations
     - Reads
     - Forwarded at distance 1
     - Forwarded at distance 2
     - Writes, 2.0
     - Writes, 2.1
     - Skipped, 2.1
   * - ``u_chan0.g_bank[0]``
     - 5,987
     - 529
     - 5,458
     - 0
     - 5,985
     - 1,230
     - 4,755
   * - ``u_chan0.g_bank[1]``
     - 5,987
     - 529
     - 5,458
     - 0
     - 5,985
     - 1,232
     - 4,753
   * - ``u_chan0.g_bank[2]``
     - 5,987
     - 530
     - 5,457
     - 0
     - 5,985
     - 1,232
     - 4,753
   * - ``u_chan0.g_bank[3]``
     - 5,987
     - 535
     - 5,452
     - 0
     - 5,985
     - 1,237
     - 4,748
   * - ``u_coverage.g_bank[0..3]``
     - 5,990
     - 532 to 538
     - 5,452 to 5,458
     - 0
     - 5,988
     - 1,233 to 1,240
     - 4,748 to 4,755

Every forwarded operation repeats the previous operation's address, and no operation hit at
distance 2. Over the whole run each bank also makes the 1,024 writes of the clear sweep and the
1,024 clears of the readout, which gives 8,048 writes in release 2.0 and 3,293 to 3,300 in
release 2.1. Operations, reads and forwarding are equal in both releases, bank by bank, which
``flow/bank_counts.py`` checks.

Over the window the twenty banks see 10,627 runs on one word, 11.3 operations a run.

.. list-table:: Runs on one word, all banks, power window
   :header-rows: 1
   :widths: 30 20 50

   * - Length (operations)
     - Runs
     - Writes in release 2.1
   * - 1
     - 1,502
     - one each
   * - 2 to 6
     - 1,940
     - one each
   * - 7 to 12
     - 4,095
     - two each
   * - 13 to 31
     - 2,670
     - three to six each
   * - 32 or more
     - 420
     - six or more each

Write coalescing
================

Release 2.1's bank skips the port B write of an operation when the operation behind it
accumulates onto the same word, at most five in a row (*Gaillardia-HMA specification*, section
Banks and forwarding). A run of n operations then writes ceil(n / 6) times instead of n times.
In the workload this leaves 20.6% of the writes (1,230 of 5,985 in ``u_chan0.g_bank[0]``).

The estimate takes release 2.0's SRAM classes again with the duty of ``B_MEN`` scaled by each
bank's writes in release 2.1 over release 2.0, and the duty of ``A_MEN`` by the reads (ratio
1.000). Write energy falls with the writes. The cycles without a write now pay the clock pin's
energy with ``B_MEN`` low (0.53 pJ), and ``B_MEN`` toggles 2,200 times in the window instead of
once. The skip logic adds three registers and about ten cells to each bank, which we count at
the bank registers' measured 5.2 µW, 3.2 µW of clock tree per sink and 15 µW of logic a bank.

.. list-table:: Full load, release 2.0 and estimated release 2.1 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 2.0 (lp-breakdown-1)
     - 2.1, estimate
     - Change
   * - SRAM read
     - 9.847
     - 9.847
     - 0
   * - SRAM write
     - 135.170
     - 27.852
     - -107.318
   * - SRAM clock (no access)
     - 0.762
     - 1.727
     - +0.965
   * - SRAM pins and leakage
     - 1.018
     - 1.057
     - +0.039
   * - Skip logic (registers, clock tree, comb.)
     -
     - 0.800
     - +0.800
   * - Other cells
     - 137.689
     - 137.689
     - 0
   * - Full load
     - 284.485
     - 178.971
     - -105.514 (-37.1%)

.. list-table:: Levels, release 2.0 and estimated release 2.1 (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - 2.0 (release-8)
     - 2.1, estimate
     - Change
   * - Partition, each
     - 55.633
     - 34.53
     - -37.9%
   * - Top's own, without pass-through
     - 61.954
     - 40.85
     - -34.1%
   * - Full load, without pass-through
     - 284.485
     - 178.97
     - -37.1%
   * - Top's own, with pass-through
     - 72.686
     - 51.58
     - -29.0%
   * - Full load with pass-through (the power check's figure)
     - 295.2
     - 189.7
     - -35.7%

The SRAMs fall from 146.796 mW to 40.482 mW, by 21.263 mW in each partition and by as much in
the top. A partition bank falls from 9.36 mW to about 4.08 mW and a coverage bank from 8.66 mW to
about 3.38 mW. After coalescing the SRAMs take 23% of full load, the clock tree 26% and the
registers 44%, so the clock becomes the larger target. The static drop and the tap currents
fall with the SRAMs' current, which has not been estimated.

Latency
-------

A limit of five skipped writes uses the whole headroom of the channel maps: a term reaches
their SRAMs at most 20 cycles after its sample, the limit, where release 2.0 writes at 15.
Coverage keeps three cycles (17 of 20). A later stage in the channel path, such as the
fallback stage of the background evaluator in *Gaillardia-HMA release 2.0 timing budget*, must
lower the limit with it. A limit of four would keep one cycle for about 183.7 mW, and a limit
of three about 189.8 mW, both counted on the workload in the review (case P16 of
*Gaillardia-HMA design review*). ``make lp-write-latency`` checks the bound on the RTL, and its
negative runs with limits of six and seven and with none must fail.

Timing at 115 MHz
-----------------

The enable of port B is the only new logic on a timed path. Release 2.0 drives
``B_MEN`` from ``add_valid | sweep_active``. Release 2.1 drives it from
``(add_valid & ~skip_write) | sweep_active``, where ``skip_write`` is the registered distance-1
hit ``read_use_write`` and a compare of the three-bit ``skip_count``, all registers. That adds
two gate levels between registers and the macro pin, against 8.7 ns less the uncertainty and
the pin's setup (0.32 to 0.97 ns in the slow view). The accumulate loop
(``read_word`` to ``write_sum``, +0.687 ns by the estimate of *Gaillardia-HMA release 2.0
timing budget*, section Other classes) and the forwarding decode (+0.349 ns) are not touched,
because the skip never looks at the operation now presented or at the sum. The counter's own
loop is three bits.

Area and risk
-------------

Coalescing adds three registers and about ten small cells to a bank, about 280 µm², or
1,120 µm² in a partition (0.3% of its 388,831 µm² of cells) and the same in the top's coverage.

A skipped write leaves the memory word behind the write register for up to five cycles,
and the forwarding already covers exactly that distance. The readout rule (no clear within two
operations of an accumulate on the same word) keeps a clear from meeting a pending sum. The
workload run of lp-bank-counts-1 passed the testbench on release 2.1's RTL with every readout
beat equal to the case. The estimate rests on the macro's typical Liberty view, as release 2.0's
SRAM figures do, and leaves out glitch power.

Other measures
==============

Each saving is at release 2.0's full load and comes from lp-breakdown-1's figures per instance,
as the register power of the registers that a gate would stop and the share of the clock tree
below it, times the fraction of the window in which the gate could be closed. Each adds to
what coalescing saves.

.. list-table::
   :header-rows: 1
   :widths: 18 17 25 16 24

   * - Measure
     - Saving at full load
     - Timing at 115 MHz
     - Area
     - Risk
   * - Clock gate on ``u_refit``, open from ring end to the end of the refit
     - about 32 mW (8.0 to 8.3 mW a partition, 11% of release 2.0's full load)
     - The enable is registered from the ring start, ``busy`` and a coefficient load, one cycle
       ahead. The refit's part of the tree gains one gate level.
     - one gate and about five cells a partition
     - A late enable loses a refit, which the testbench's ``refits`` and ``rings`` runs catch.
       The gate needs its test enable for scan.
   * - Clock gates on the configuration copies
     - about 8 mW, of which 4.7 in ``u_registers.channel_copy`` and 0.8 a partition in
       ``coef_init``, ``pscale`` and ``lambda``
     - The partitions' enables come from port registers. The top's enable is the write decode
       on the lite-to-core path ``request_write`` to ``channel_copy``, so it must be registered
       and the copy written a cycle later.
     - smaller, since 24 gates in the top replace 768 enable multiplexers (about -13,000 µm²)
       and 4 gates replace 128 in a partition
     - Low for the partitions. The top's path lost 1.0131 ns at 115 MHz and was the worst flat
       path of trial-3.
   * - Clock gates on bank registers (``sweep_addr``, ``read_word``, ``add_addr``)
     - about 5.8 mW (0.30 mW a bank), or 2.3 mW without ``read_word``
     - The enables come from registers (``sweep_active``, a registered read issue,
       ``read_use_write``). ``read_word`` is the SRAM read-capture register, whose class binds
       the clock.
     - three gates a bank, about 1,850 µm² in all
     - skew on the binding path (+0.26 ns in the partition, +0.23 ns in the coverage banks)
   * - Clock gate on ``u_background``
     - under 0.1 mW, since it is busy on 99.8% of the cycles at full load, or 1.4 mW for its
       coefficient registers alone
     - coefficient enables are the registered markers
     - one gate and 64 fewer multiplexers a partition
     - low
   * - Fewer, larger clock-tree cells (leaf buffers driving about 16 sinks, not 8)
     - about 6 mW (5 to 12), half the leaf buffers' 5.1 mW of internal power a partition less
       what the registers' clock pins pay more on slower edges
     - Larger leaf loads give slower slews, more insertion delay and more skew, and skew is the
       main item of the SRAM read capture (0.26 ns left).
     - about 190 fewer leaf buffers a partition (about -7,000 µm²)
     - High, because the binding path is set by skew. It is a setting of the tree builder, with
       no RTL change.
   * - Operand isolation
     - under 0.5 mW, since combinational logic takes 12.8 mW, nearly all of it on results that
       are used at full load, and the refit's units already hold their operands when idle
     - gates in the one-cycle accumulate loop and before the multipliers
     - hundreds of cells
     - costs more timing than it saves power

The refit engine is idle 83% of the window, since its ``busy`` register is high 16.9% of the
time, over about eight refits of 120 cycles. Its 1,335 registers and their part of the tree take
10.0 mW a partition, nearly all of it clock power, so one gate ahead of the engine is the
largest saving left after coalescing. It would also lower the two-channel figure more than full
load.

The release 2.0 netlists have no clock gates below the six root gates of
``hma_clock_control``. A register with an enable is mapped as a register with the enable in
logic before its input, so the configuration copies (768 registers in ``u_registers``, 128 in
each partition), the readout unit (596 registers, 4.2 mW with its tree, none toggling at full
load) and the refit engine's register file (1,015 of its 1,335 registers have enables) pay full
clock power while they hold. Synthesis can infer gates for those enables, which would take the
configuration copies and the readout unit in one step.

What release 2.1 takes
======================

Release 2.1 takes coalescing alone. It meets the 20% with 17 points of margin (179.0 mW against
227.6 mW), it changes one module, and it adds no clock gate to a tree whose binding path, the
SRAM read capture, keeps 0.26 ns by the estimate. Each of the other measures would put new
gates or heavier loads into the partition's or the top's clock tree, or new logic on the
lite-to-core path, and would need its own closure and verification at 115 MHz for a saving
that the target does not need. The refit gate is the first of them for a later release.

Idle and two-channel ratios
===========================

The ratios are combined as in the power record (full load = top + 4 x partition, two-channel =
top + 2 x partition + the two disabled channels, idle = top + 4 x partition, each on its own
run). Idle has no bank operations, and the new registers sit behind the closed root gates, so
idle keeps release 2.0's 13.005 mW. For two channels we apply the workload's write ratio to the
two-channel run's SRAM write power (27.034 mW in the top, 27.017 mW in each running partition,
lp-breakdown-1), since lp-bank-counts-1 counted only the workload.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 17 17

   * - Case
     - 2.0 (release-8)
     - 2.1, estimate
     - Limit
     - Result
   * - full load
     - 284.485 mW
     - 178.97 mW
     -
     -
   * - two-channel
     - 172.316 mW, 60.6%
     - 109.04 mW, 60.9%
     - 65%
     - met, estimate
   * - idle
     - 13.005 mW, 4.6%
     - 13.005 mW, 7.3%
     - 15%
     - met, estimate

The idle power is the clock root, the always-on control and leakage, so it does not fall with
full load and its ratio rises. It would reach 15% only if full load fell below 86.7 mW. The
two-channel case runs 12 of the 20 banks, so it loses SRAM write power nearly in proportion to
full load and its ratio moves little. Its SRAM part is 59.9% of full load's and the rest 61.2%,
so coalescing can only move the ratio between those two figures. A refit gate would take the
same 8 mW from each running partition in both cases and lower the ratio.

Release 2.1 measured
====================

Release 2.1's layouts (lp-2) were measured as release 2.0's were, by the sign-off command's power
checks on final-netlist activity, the partition in place in the top's workload run. The
comparison is ``make lp-power-compare`` on runs hma_chan-workload and record-top-lp.

.. list-table:: Full load, estimate and measurement (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level or class
     - 2.0 (release-8)
     - 2.1, estimate
     - 2.1, measured
   * - Partition, each
     - 55.633
     - 34.53
     - 30.499
   * - Top's own, without pass-through
     - 61.954
     - 40.85
     - 40.749
   * - Full load, without pass-through
     - 284.485
     - 178.97
     - 162.744 (-42.8%)
   * - Full load with pass-through (the power check's figure)
     - 295.2
     - 189.7
     - 173.687
   * - SRAM write
     - 135.170
     - 27.852
     - 27.870
   * - Clock tree
     - 47.223
     - 47.2
     - 31.033

The SRAMs came out as estimated. The rest of the difference is the clock tree, 16.2 mW below
release 2.0's, which no measure asked for. Of it, 16.0 mW lies in the partitions, whose tree
fell from 9.46 to 5.46 mW each, and 0.2 mW in the top (the breakdowns of runs release-8 and
release-10). The tree builder sized the partition's tree differently on the new placement
with the same settings. ``make tree-compare`` builds both placed partitions' trees again as the
flow does:

.. list-table:: Partition clock tree as built from the placed database (make tree-compare, run tree-1)
   :header-rows: 1

   * - Placement and settings
     - Cells of the tree
     - Leaves
     - Latency, skew
   * - Release 2.0, flow settings
     - 453: 254 ``buf_16``, 199 ``buf_8``
     - 379, 363 of them driving 8 sinks
     - 0.97 to 1.07 ns, 105 ps
   * - Release 2.1, flow settings
     - 526: 486 ``buf_4``, 28 ``buf_8``, 12 ``buf_16``
     - 430, 358 driving 7 or 8
     - 1.23 to 1.33 ns, 107 ps
   * - Release 2.0, skew bound 0.2 ns
     - 565: 530 ``buf_4``
     - 472, mostly 6 or 7
     - 1.11 to 1.26 ns, 153 ps
   * - Release 2.0, ``buf_4`` alone
     - 482 ``buf_4``
     - 403, 279 driving 8
     - 1.47 to 1.54 ns, 63 ps

The hold margins of release 2.1 play no part, since the tree comes out the same with and without
them (they are set only after the tree is built). Under the skew bound of 0.15 ns the builder
took large cells on release 2.0's placement and small ones on release 2.1's. On release 2.0's
placement it also builds a tree of ``buf_4`` cells, with a wider bound or with ``buf_4`` alone,
so the saving is open to either release and does not come from coalescing. The smaller cells
cost about 0.26 ns more insertion delay, which the partition's timing views carry to the top.
Registers and logic stayed within 0.8 mW. The ratios came
out at 8.2% idle (13.3 mW) and 62.0% two-channel (100.9 mW), against estimates of 7.3% and
60.9%. The two-channel run was not broken down by class, so what moved its ratio is not
known.
