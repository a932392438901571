==============================================
Release 2.2: memory test of all 20 SRAMs
==============================================

Release 2.2 is release 2.1 with a memory built-in self-test (*Gaillardia-HMA specification*,
section Memory test). ``make bist-TARGET`` runs release 1.0's stages for it in ``build/bist``
(``flow/release22.mk``) with release 2.0's constraints, and the sign-off configurations are
``signoff/hma_chan_bist.toml`` (``hma_chan-bist``) and ``signoff/hma_top_bist.toml``
(``hma_top-bist``), with goals of at most 31.25 mW and 177.2 mW on ``power_mw``.

Function
========

The memory test benches ran on the RTL in Verilator from a zero start (``tb/README.rst``). All
15 runs passed: ``hma_mbist_tb`` clean, refusals, meet, resets, scan and power,
``hma_chan_mbist_tb`` start, ignored and power, and ``hma_mbist_faults_tb`` cells, decoder,
coupling, ports, merge and shift. The clean run measured 41,015 core cycles from the start to
done, and the test program bench 40,996 to 41,030 from the write to the poll that saw done
(``make bist-program``). ``make bist-faults`` located 25 injected faults and listed one as
missed: a state coupling between bits 4 and 6 of one word, which both backgrounds write with
equal values. ``make bist-program-negative`` failed a copy of the program whose expected
``MBIST_STATUS`` was 0x6 at line 14.

Placement
=========

The partition placed with its scan flops, uncertainty and 5% OCV at +0.003 ns of setup at the
slow corner (the read path of bank 2, ``A_DOUT[1]`` into its read data register), within the
bound of 5% of the period, at 54.4% utilization. A first draft of the port B capture register
had an enable, which put two gates between ``B_DOUT`` and the register (placed +0.106 ns on that
path); the register now loads on every edge of the test clock, which is gated off outside a
test.

Routing and closure
===================

First top route (bist-route-2): setup -0.047 ns at ``u_coverage.g_bank[2].u_bank.u_ram.b_word[30]``.
The capture register sits on the coverage banks' test clock, a gate below the coverage gate,
and the SRAM's ``B_CLK`` on the coverage gate's own tree. The two trees part at the coverage
gate, so 5% OCV on about 1.6 ns of separate tree on each side cost the path about 0.15 ns
beyond the 0.115 ns by which bank 2's capture registers were early. The top's clock step now
puts delay cells at the test gate's output until its capture registers arrive 0.2 ns after the
mean arrival at the coverage SRAMs' clock pins (two cells); the top then routed at +0.028 ns.

The first top clock step also stopped on its own check, which counted seven ``sg13g2_slgcp_1``
cells as root gates; the memory test's gate in ``u_coverage`` is not one. Root gates are now
those under ``u_clock_control``, which selects the same six in every earlier release.

Partition power and hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - in-place full load
     - own bench
     - worst hold (fast)
   * - tree of buf_4, buf_8 and buf_16, hold margin 0.03 ns
     - 31.268 mW (try-chan-workload)
     - 31.442 mW (signoff-chan-bist-1)
     - +0.097 ns, scan input into a chain head
   * - tree of buf_4 alone, margin 0.03 ns
     - 30.388 mW
     - 30.560 mW (record-chan)
     - +0.093 ns
   * - buf_4, margin 0.07 ns, 0.13 ns at chain heads
     - not measured
     - 30.466 mW
     - +0.092 ns, scan path between refit registers
   * - buf_4, margin 0.12 ns
     - 30.359 mW
     - 30.532 mW
     - +0.048 ns, port B write data of bank 1

The first layout missed the partition goal of 31.25 mW by 0.02 mW in place. Against release
2.1 the clock took 0.40 mW more and the SRAMs 0.33 mW more. The SRAMs' share is their
``*_BIST_CLK`` pins, now on the functional clock as the plan requires. The clock's share came
from the tree builder, which on this placement took 116 buf_8 and 28 buf_16 where release
2.1's partition had 28 and 12, the choice that *Gaillardia-HMA release 2.1 power budget* records
for release 2.0. A tree of buf_4 alone took the partition to 30.39 mW in place, below release
2.1's 30.50 mW.

The partition's hold target of 0.1 ns was missed in all three attempts. With the default margin
the worst was a scan input into the head of chain 1. A margin of 0.13 ns at the four chain heads
cured that path, and scan paths between neighbouring registers were left at 0.092 to 0.094 ns
with a margin of 0.07 ns. A margin of 0.12 ns moved the port B inputs of bank 1 to 0.048 ns,
since the repair at global route no longer matched the routed layout there. The released layout
is the one with the 0.07 ns margin.

Sign-off in the working tree (run bist-work-1)
==============================================

``make -k release-2.2`` on the working tree of commit 74b63e4 (with the fault command of 0cc0ee5
put in before the top's run) rebuilt release 1.0's partition and top for the drop-in, both
identical to the released layouts (DEF SHA-256 f933f3ec58e3 and 86b903d09b88), so the flow's
changes for release 2.2 leave release 1.0's layouts as they were. The release ties gave 0x0202
and the drop-in passed at both levels.

The partition at the release bars (bist-work-1, ``build/bist/signoff/hma_chan``)::

    SIGNOFF FAIL hma_chan-bist (not signed off): 28 passed; failed: coverage, mutants, faults

Setup +0.086 ns (bank 3's ``A_DOUT[0]`` into its read data register), hold +0.092 ns, 30.47 mW
on its own testbench (goal 31.25 mW), DRC and LVS clean, drop 0.044% and 0.059%. The faults
check could not run its command inside ``make``: the copy's make inherited the release's make
variables and found no ``bist-faults`` target. The same check alone at the ordinary bars passed
(try-faults: both planted faults fail ``make bist-faults``, which passes without them), and the
command now runs through ``flow/fresh_make.sh``, which drops those variables; with the variables
of a ``make signoff`` in its environment the check then passed (try-faults-2).

The top at the release bars (bist-work-1, ``build/bist/signoff/hma_top``)::

    SIGNOFF FAIL hma_top-bist (not signed off): 25 passed; failed: coverage, mutants, gatesim, slack,
    levels, faults, record

Setup +0.146 ns, hold +0.109 ns, 174.62 mW (goal 177.2 mW), DRC and LVS clean, drop 0.452% and
0.459%. Besides coverage and mutants, which only the locked testbench decides at a release, and
the partition's run that the levels check reads:

- ``slack``: the partition's timing view gives a minimum period of 8.715 ns at ``core_clk``,
  0.0195 ns over the period. The partition's own run times its worst path, the SRAM read into
  bank 3's read data register, at +0.086 ns. On that path the SRAM's clock pin is reached
  0.18 ns after the register's, through a tree of buf_4 alone whose first level drives 165 fF;
  release 2.1's view gave 8.431 ns. The next attempt is a tree that reaches the SRAM clock pins
  no later than their read data registers.
- ``gatesim``: the top's gate-level runs simulate the partitions by their RTL, and from random
  and all-ones starts the ``*_BIST_EN`` assertion fired in the first edges of the reset, before
  the reset had reached the registers that drive the pins. A guard that judges only edges next to
  one with the reset high (the reset holds every enable low) was tried on the RTL: the locked
  top bench's idle and resets runs pass from three random starts and from ones, and a copy with
  release 2.1's fault R12 (the enable cleared at once by the reset) still fails the memory test
  bench's resets run. It went into the RTL after this run (commit 3f03914), and the top's
  gate-level runs then passed, 22 of 22 (run try-gatesim-top-1, ``signoff run --only gatesim``,
  whose only failure was the pending row under which nothing failed any more).
- ``faults``: as at the partition. ``record``: no rows yet for ``hma_top-bist``, which run
  record-top-bist-1 then wrote at the ordinary bars (slack open, 7 passed).

Power and drop during a memory test (``make bist-test-power``)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - power during a test, from start to done
     - 45.43 mW in place
     - 240.26 mW, each partition at 45.43 mW
   * - static drop at 1.25 x that power, both levels added
     - VDD 0.048%, VSS 0.057%
     - VDD 0.652%, VSS 0.596% (limit 2%)
   * - supply tap current
     -
     - 9.5 to 50.4 mA, 63.0 mA at most at 1.25 x; 200.2 mA a rail

The plan estimated about 290 mW and 0.9%. The partitions are tested together, since the drop
is well within the limit. ``make bist-test-power-test`` failed a top run whose drop was raised
to 1.8% a rail.

Flat timing (``make bist-flat-timing`` in bist-work-1) failed at the slow corner in function
mode by 0.013 ns, inside ``u_chan3`` from ``u_background.residual_step[10][5]`` to
``g_bank[2].u_bank.read_term[24]`` (6.108 ns of logic in 29 cells and 1.128 ns in three repair
buffers); hold there was +0.236 ns. Release 2.1 met it at +0.035 ns. Both misses at the top's
level, this one and the view's minimum period, come from the partition's layout with the tree
of buf_4 alone, which saved 0.9 mW. The next layout keeps larger cells in the tree's upper
levels and buf_4 at the leaves, and brings the SRAM clock pins no later than their read data
registers.

The project's checks in the same run passed, but flat timing: scan shift through every chain
of both levels, the four-state reset runs, the latency bound, the coverage wrap, the floorplan,
lane and tap checks, the pin order and the hand-off SDC and Liberty comparisons, each with its
negative case. The power ratios::

    power: workload: ... partitions 121.171 mW (u_chan0 u_chan1 u_chan2 u_chan3 30.293 each), 163.733 mW counted
    power: idle / workload = 8.8% (limit 15%) PASS
    power: two_channel / workload = 62.5% (limit 65%) PASS
    power: IR drop VDD at 1.25 x full load: top 0.564% + partition 0.045% = 0.609% (limit 2%) PASS
    power: IR drop VSS at 1.25 x full load: top 0.574% + partition 0.057% = 0.630% (limit 2%) PASS

Full load without the pass-through is 163.73 mW against release 2.1's 162.74 mW and the target
of 166.0 mW. The run took 5,221 s, with the partition's and top's layouts already built.

AXI4-Lite slave in a core reset (runs bist-lite-reset-before-1 to rel22-1)
==========================================================================

Two faults of the slave, and a third in the hand-off constraints, were mended on release 2.2.
The readies were ANDed with the output of a lite-domain flop pair whose asynchronous clear is
``core_rst_n``, so they fell the moment the pin fell, between ``lite_clk`` edges, where the
master and the slave can disagree on a handshake. And a read that the core served at the first
core edge after the fall was answered OKAY with the value inside the reset, because the core's
register file acts on the synchronized crossing reset two edges later and the slave answered
OKAY for any acknowledge without the error flag. The slave now takes the core reset only from
the core domain's synchronizer: the readies fall at the lite edge after the first one that sees
it, and an answer formed while the slave sees the core domain in reset is SLVERR with read data
0. Since the core serves a request on a lite edge and the slave takes the acknowledge two core
edges later, that answer is SLVERR exactly when the serve came after the pin fell. The
lite-domain copy of the core reset is gone, so each reset pin reaches only its own domain's
synchronizers, and the top's constraints (``hma_top_bist_func.sdc`` and ``_shift.sdc``) bound
each reset into those pins alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - RTL of dda1d8e (worktree)
     - mended RTL
   * - ``make bist-lite-reset``, readies (152 falls over a lite period)
     - FAIL, 136 output changes between lite edges, every fall more than 2 ns after the edge
     - PASS, 114 items taken at each of the first two lite edges after a fall, all SLVERR
   * - ``make bist-lite-reset``, serve (34 cases)
     - FAIL, ``STATUS`` OKAY 0x00000009, ``SAMPLE_COUNT`` OKAY 0 and ``ID`` OKAY 0x484D0202
       for a fall between H + 5 and H + 6
     - PASS
   * - top testbench with release 2.2's patch, run ``resets``
     - FAIL, "AXI4-Lite output changed 10.870 ns after a lite_clk rising edge" (30 errors)
     - PASS, 16 of 16 runs
   * - ``report_checks`` from ``core_rst_n`` on the routed top
     - (not run)
     - only ``u_core_sync`` and ``u_core_crossing_sync.stage1``, worst +6.65 ns; no path to
       any ``s_axil`` port

The patched top testbench's sweep of core resets after an ID read behind a write ran 12 core
cycles, all of which now precede the read's serve, so it saw no OKAY answer and failed its own
"some of each" rule. It runs 16 cycles for release 2.2, which reaches past the serve.

The hand-off SDC of releases 2.0 to 2.2 had been written from ``constraints/hma_top_func.sdc``
and ``hma_chan_func.sdc``, release 1.0's files, whatever the build used. The rule now reads the
build's own file, and the read-back compares every clock's period with it. Run again, the
read-back passed 12 of 12 for each of releases 2.0, 2.1 and 2.2 with no clock that differs
(runs r2-handoff-sdc-2, lp-handoff-sdc-1, bist-handoff-sdc-1), and the file written from release
1.0's constraints failed on each::

    handoff sdc: clock core_clk period 9.708700 ns, hma_top_bist_func.sdc gives 8.6956 ns
    handoff sdc: clock lite_clk period 19.417400 ns, hma_top_bist_func.sdc gives 17.3912 ns
    handoff-sdc-period-test PASS: the SDC from release 1.0's constraints failed on core_clk's period

Read back at the slow corner with the new files, the partition's functional SDC of release 2.2
gives a worst setup slack of -0.033 ns, the same SRAM read path as the view's minimum period
below; the read-back judges gaps and periods, not slack.

Rebuilding release 2.0 on this machine showed its partition no longer rebuilt as released
(703ed5a01d61 against a3291ff5d3c7), while a worktree at f14765e did. Since 475bd6d the SRAM hold
margin had gone on the test clock pins of every macro, and releases 1.0 to 2.1 tie them low; the
uncertainty on those pins reordered the route stage's repair. With tied pins left out, all eight
released layouts rebuild as released (``make layouts-identical``, run layouts-identical-2), and
release 2.2's partition is unchanged (39fcfd77d610).

Release run on a clean clone (run rel22-1)
------------------------------------------

``make -k release-2.2`` on a clean clone of commit 771f27d, beside the specification's lock, with
an empty ``HOME``. It built release 1.0's partition and top for the drop-in (both as released)
and release 2.2's layouts: the partition as in bist-work-1 (39fcfd77d610) and the new top
(5072b2b5c803, 20,168 cells synthesized against 20,166). The release ties gave 0x0202 and the
drop-in passed.

The partition (``build/bist/signoff/hma_chan``)::

    SIGNOFF FAIL hma_chan-bist (not signed off): 29 passed; failed: coverage, mutants; not applicable: frozen, rebuilt, levels

Setup +0.086 ns, hold +0.092 ns, 30.47 mW, lock, DRC and LVS passed, and the planted faults
now pass inside ``make`` (``flow/fresh_make.sh``). The top (``build/bist/signoff/hma_top``)::

    SIGNOFF FAIL hma_top-bist (not signed off): 27 passed; failed: coverage, mutants, slack, levels, record; not applicable: frozen, rebuilt

Setup +0.204 ns, hold +0.118 ns, 174.01 mW (goal 177.2 mW), and the gate-level runs 22 of 22
with the new output assertion. ``coverage``, ``mutants`` (20 of 30 and 13 of 20) and ``slack``
(the partition view's minimum period, 8.715 ns) are the open rows of ``tb/pending``; ``levels``
reads the partition's run, which fails on its own open rows; ``record`` failed on the excepted
endpoints, 24 against the recorded 32, since the reset bounds now name the synchronizers' pins
alone. The rows were then written from the same build (run record-top-bist-4).

During a memory test (run bist-test-power-2, ``make bist-test-power`` in rel22-1's build) the
partition takes 45.43 mW in place and the top 239.72 mW, with a drop at 1.25 times that power of
VDD 0.663% and VSS 0.609% and supply taps of 9.8 to 50.2 mA (62.8 mA at 1.25 times), against
240.26 mW, 0.652% and 0.596% on the top before the mend.

``handoff-lib-check`` failed in rel22-1: the comparison's constraints, taken from the new
hand-off SDC, named the reset synchronizers' pins, which the wrapper around the Liberty cell does
not have. Its constraints now keep such a bound from the port alone on both sides (commit
f3dbc77, run bist-handoff-lib-1).

``make -k release-2.2 bist-handoff-all`` on a clean clone of 0bdb66a (run rel22-2, 4,846 s with
every layout built) made the same DEFs and figures. The partition again passed 29 checks, and the
top 28::

    SIGNOFF FAIL hma_top-bist (not signed off): 28 passed; failed: coverage, mutants, slack, levels; not applicable: frozen, rebuilt

Every project check passed with its negative case but flat timing, which misses by 0.013 ns as
in bist-work-1, and the hand-off folder holds 24 files, its SDC read back at every corner with no
clock that differs from the build's constraints.
