=================================================
Release 2.1: release 2.0 with less power
=================================================

Release 2.1 is release 2.0's function, clocks and drop-in with ``ID`` = 0x484D0201 and one
power measure: a bank skips its port B write when the next operation accumulates onto the same
word, at most five times in a row (*Gaillardia-HMA specification*, section Banks and
forwarding). ``make lp-TARGET`` runs release 1.0's stages for it in ``build/lp``
(``flow/release21.mk``) with release 2.0's constraints, and the sign-off configurations are
``signoff/hma_chan_lp.toml`` (``hma_chan-lp``) and ``signoff/hma_top_lp.toml``
(``hma_top-lp``), with goals of at most 44.49 mW and 236.2 mW on ``power_mw``. The plan is
*Gaillardia-HMA release 2.1 power budget*, which estimated full load at 179.0 mW against the
target of 227.6 mW.

Trials
======

The measure was judged at placement on timing: the partition placed with its scan flops,
uncertainty and 5% OCV at +0.174 ns of setup at the slow corner, against +0.175 ns for release
2.0's partition and a bound of 5% of the period (-0.435 ns). Its power was not measured on the
placed netlist during closure, because the sign-off command's power check needs routed nets and
the project had no power flow of its own before routing. It was judged on the first routed
layout instead, lp-1, about five minutes for both levels.

The placed measurement was added after sign-off as ``make placed-power`` (run placed-power-2):
each release's placed and routed partition is simulated at the gate level under its own bench
over the full-load window, and OpenROAD's timer reports power at the typical corner with that
activity and placement estimates or the layout tool's extracted parasitics.

.. list-table:: Partition power at placement and after routing, own bench (mW, run placed-power-2)
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 2.1
     - 2.1 / 2.0
   * - Placed, no clock tree (registers, logic, SRAMs)
     - 46.42
     - 25.46
     - 0.548
   * - Routed, by the same method
     - 55.73
     - 30.77
     - 0.552
   * - Routed, sign-off command (hma_chan-fast, hma_chan-lp)
     - 55.61
     - 30.64
     - 0.551

Judged at placement, the measure takes the SRAMs from 29.56 to 8.43 mW and leaves registers and
logic within 0.1 mW, so the placed netlist would have shown the saving before any tree or route.
On the routed netlists the method reads 0.2% (release 2.0) and 0.4% (release 2.1) above the
sign-off command, with registers and SRAMs within 0.01 mW. Clock and logic read 0.9 to 1.8%
high, since the layout tool's extraction gives about 3.7% more capacitance than the sign-off
command's. A first run (placed-power-1) had the layout tool report the power itself, and its
report gave the registers 8.9 mW where the sign-off command gives 14.4 mW on the same netlist,
parasitics and activity. OpenROAD's timer therefore stands in for that one step.

.. list-table:: Trials of release 2.1
   :header-rows: 1
   :widths: 10 32 29 29

   * - Run
     - Change
     - Partition (sign-off command)
     - Flat timing, functional mode
   * - lp-1
     - release 2.1's RTL on release 2.0's flow, with a hold margin of 0.13 ns at the
       partition's 162 port registers
     - setup +0.266 ns, hold +0.086 ns (write data into bank 1's SRAM), 30.64 mW
     - setup +0.158 ns (slow), hold +0.071 ns (fast)
   * - lp-2
     - and a hold margin of 0.14 ns at the SRAMs, in place of 0.1 ns
     - setup +0.271 ns, hold +0.121 ns, 30.64 mW
     - setup +0.035 ns (slow, ``u_background.product_high`` in ``u_chan1``), hold +0.048 ns
       (fast, ``smp_data[7]`` at the top)

The partition's power fell from 55.61 mW to 30.64 mW on its own testbench and from 55.63 mW to
30.50 mW in place, 45% in both, against the budget's estimate of 34.5 mW. The SRAMs came within
0.01 mW of the estimate (8.107 mW against 8.104 mW in a partition, by the breakdown), and the
rest of the gap is the rebuilt clock tree, whose leaves are smaller buffers than release 2.0's.
``make tree-compare`` builds both placed partitions' trees again: on release 2.0's placement the
builder takes 254 ``buf_16`` and 199 ``buf_8`` cells, on release 2.1's 486 ``buf_4`` cells, and on
release 2.0's it also takes ``buf_4`` cells with a skew bound of 0.2 ns or with ``buf_4`` alone.
The saving is therefore the builder's choice on each placement, not a result of coalescing
(power budget, section Release 2.1 measured).

At release 2.0 the partition's worst hold path was ``sc_addr`` into its port register, at
+0.034 ns, which the hold repair's margin of 0.03 ns set. A margin of 0.13 ns on the port
registers alone (the flow's ``FLOW_PORT_HOLD_MARGIN``, a hold uncertainty on their clock pins
during repair) took those paths above 0.1 ns, and the worst hold path moved to the write data
into the SRAMs, at +0.086 ns under the SRAM margin of 0.1 ns. Raising that margin to 0.14 ns
(``FLOW_SRAM_HOLD_MARGIN``) gave +0.121 ns. The repair inserted 383 hold buffers in lp-2's
partition, against 378 in release 2.0's. Flat setup fell from +0.158 ns to +0.035 ns, on a path
in the background evaluator that the margins do not touch, so we read it as the rebuilt
partition's placement. Lp-2 became release 2.1's layout.

Sign-off
========

Run signoff-chan-lp-1, on lp-1's partition at the release bars, failed on the record alone,
since runs/signoff.csv had no rows for the new configuration. Run record-chan-lp wrote them
on lp-2's partition with ``--record`` and ``--only`` on the checks that give the main figures,
and run signoff-chan-lp-2 on the same layout ended::

    SIGNOFF PASS hma_chan-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run signoff-top-lp-1, the top at the release bars with its levels check on that partition run,
passed 30 checks and failed on the record, as the partition had, since the top's rows did not
exist yet. Run record-top-lp, the same layout at the ordinary bars with ``--record``, passed
all 30 checks and wrote the rows::

    SIGNOFF PASS hma_top-lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off command's figures: partition setup +0.271 ns, hold +0.121 ns, 30.64 mW on its own
testbench; top setup +0.081 ns, hold +0.104 ns, 173.69 mW with the partitions at ``macro_mw``
(30.50 mW, checked against the partition's run in place by ``make lp-power-macro``). Both power
goals passed. The top's setup slack is the thinnest of the releases at 115 MHz (+0.257 ns at
release 2.0), on the rebuilt top, and flat timing keeps +0.035 ns.

.. list-table:: Power at 115 MHz without the pass-through, mW (``make lp-power-ratios``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Case
     - Top's own
     - Partitions
     - Total
     - Share
   * - full load
     - 40.749
     - 4 x 30.499
     - 162.744
     - 100% (release 2.0: 284.485)
   * - two-channel
     - 40.177
     - 2 x 30.346, 2 x 0.007
     - 100.884
     - 62.0% (limit 65%)
   * - idle
     - 13.280
     - 4 x 0.007
     - 13.309
     - 8.2% (limit 15%)

The static drop at 1.25 times full load, both levels added, is 0.575% on VDD and 0.636% on VSS
against 2% (top 0.425% and 0.451% at full load, the partition in place 0.035% and 0.058%; the
partition's own run gave 0.075%). The supply taps carry 6.8 to 36.9 mA, 46.1 mA at most at 1.25
times full load, 144.7 mA a rail.

Other figures of the same runs: the partition's utilization 53.7%, clock latency 1.234 ns,
skew 0.091 ns and port skew 0.056 ns; the top's utilization 84.3%, latency 2.621 ns, skew
0.347 ns and port skew 0.107 ns (slow corner). Flat timing on lp-2 (``make lp-flat-timing``):
functional setup +0.035 ns (slow) and +1.834 ns (fast), functional hold +0.261 ns (slow) and
+0.048 ns (fast), shift hold +0.302 ns (slow) and +0.048 ns (fast), shift setup +4.256 ns
(slow). The coverage banks write 1,233 to 1,240 times in the power window against 5,988 at
release 2.0 (20.6%, run lp-bank-counts-1).

A ``make lp-tap-current`` started after the top's release run ran that run again, since the
sign-off targets always run, and was stopped once it had emptied the run's folder. The power
report, the tap currents and the power comparison above were therefore taken from run
record-top-lp, which is the same layout and the same power and IR checks.

The project's checks on release 2.1's layouts, run in ``build/lp`` on the working tree: the
write latency bound (worst 20 cycles into the channel maps and 17 into coverage, limit 20) and
the bank's write schedule against a model, each with its negative runs, flat timing in both
modes and corners, and the old latency check (15 and 12 cycles to a sample's own write).

Release run
===========

The release commit is 16d0500, which adds release 2.1's two layouts to the released ones that
every checkout must rebuild (``runs/released_layouts.txt``). Three clean clones of it ran side by
side, each with a bare environment (``env -i`` with ``PATH``, an empty ``HOME`` and
``TERM=dumb``). ``make signoff`` and ``make handoff`` cover all eight configurations; they were
split over the three runs, since in one run they take over five hours.

Run release-13 signed off release 2.1: ``make release-2.1`` (5,641 s, exit 0), then ``make
lp-handoff-all`` (38 s, exit 0)::

    SIGNOFF PASS hma_chan-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hma_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
    power compare PASS: full load 284.485 mW in release 2.0, 162.744 mW in release 2.1 (-121.741 mW, -42.8%)

Both levels were rebuilt with DEF SHA-256 ``339a03fcafc7`` (partition) and ``b338bbb5a398``
(top), the layouts of lp-2, with the sign-off figures of the working runs (setup +0.271 and
+0.081 ns, hold +0.121 and +0.104 ns, 30.64 and 173.69 mW). Every project check and negative
case of release 1.0 on release 2.1's layouts passed, as did the release ties, the drop-in, the
write latency bound and the bank's write schedule with their negative cases.

Run release-15 signed off release 2.0 on the same commit: ``make release-2.0`` (5,598 s, exit
0) and ``make r2-handoff-all`` (24 s, exit 0), with ``hma_chan-fast`` (30 passed) and
``hma_top-fast`` (31) at SIGNOFF PASS at the release bars, its layouts rebuilt as released
(``a3291ff5d3c7``, ``bff9646ae978``) and every check and negative case passing.

Run release-14 took the four configurations of releases 1.0 to 1.2: ``make signoff`` and
``make handoff`` with ``WITHOUT_R2`` and ``WITHOUT_LP``, in 11,109 s and 28 s, exit 0::

    SIGNOFF PASS hma_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hma_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hma_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS hma_top-metal: 32 passed; not applicable: rebuilt, faults
    layouts PASS: 8 layouts rebuilt as released

Every project check and negative case of releases 1.0, 1.1 and 1.2 passed, and the eight
released layouts, release 2.1's two among them, rebuilt to their DEF hashes. All eight
configurations are therefore SIGNOFF PASS at the release bars on commit 16d0500.

An earlier round on commit 7b09dc6 (runs release-10, release-11 and release-12) signed off
seven of the eight configurations; release-11 was stopped in release 1.2's metal stage for
lack of time, so ``hma_top-metal`` was not signed off on that commit.

Checks added after sign-off
===========================

These run outside ``make signoff`` and were run on the working tree after the release commit.

- ``make tree-compare`` (run tree-1) builds both releases' partition clock trees again from
  their placed databases. It shows the 16 mW tree saving to be the tree builder's choice of cell
  sizes on each placement (power budget, section Release 2.1 measured).
- ``make lp-benches-verilator`` runs the write latency, bank review and bank counts benches in
  Verilator, whose result lines equal the simulator's apart from the count of clear and sweep
  writes, which follows the start state. ``make lp-test-mode-reset`` runs the write latency
  bench from 12 random register states of ``hma_top`` (60 of the 240 skip counts at 6 or 7),
  each followed by a core reset alone, and the bound held; with counts of 6 and 7 kept and no
  reset, 32 and 16 terms came late (review case P10). Both with their negative cases (run
  checks-lp-1).
- ``make lp-drc-extra`` (run drc-extra-lp-1, 3,363 s) ran the kit's extra DRC rules on release
  2.1's top GDS: 862 rules, 0 markers counted. The deck's own file ``extra5.lyrdb`` holds two
  ``M4.d`` markers 0.4 to 0.6 um inside the black box ``u_chan2``, at the via stacks of its
  pins ``sc_addr[31:32]`` and ``sc_weight[3:4]``, like the one on release 1.2's top
  (``runs/metal.rst``). The partition's own run with the extra rules (drc-chan-lp-1, 1,624 s)
  found no marker.
- ``make placed-power`` (runs placed-power-1 and placed-power-2), above under Trials.
