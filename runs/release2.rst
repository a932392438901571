=================================================
Release 2.0: the 115 MHz speed grade
=================================================

Release 2.0 is release 1.2's function at ``core_clk`` 8.6956 ns and ``lite_clk`` 17.3912 ns,
with ``ID`` = 0x484D0200, on layouts of its own at both levels. It keeps release 1.0's
outlines, top pins and pin order, partition places and supply taps. ``make r2-TARGET`` runs
release 1.0's stages for it in ``build/fast`` (``flow/release2.mk``), and the sign-off
configurations are ``signoff/hma_chan_fast.toml`` (``hma_chan-fast``) and
``signoff/hma_top_fast.toml`` (``hma_top-fast``). The plan is *Gaillardia-HMA release 2.0
timing budget*.

Trials
======

Each trial is both levels through routing and flat timing on this machine, about five minutes
with four or eight threads. The first, trial-1, used release 1.0's RTL and flow at the new
periods, with the release number changed. Both levels routed clean with the flow's own
figures met (partition +0.193 ns, top +0.179 ns), and the partition's sign-off slack check
passed at +0.224 ns, but flat timing failed in the partitions::

    flat path: func max at slow_1p08V_125C: -0.177 ns from u_chan3/u_refit.operand_a[18]$_DFFE_PN0P_/Q
      to u_chan3/u_refit.u_mul.product[46]$_DFF_PN0_/D, limited by logic 6.292 ns in 33 cells,
      then repair buffers 1.304 ns in 5 cells

Flat timing reads the partition's parasitics as the layout flow extracts them, and those put
the long datapaths about 0.4 ns slower than the repair's global-route estimate (7.71 ns of
data on this path in the sign-off command's own timing of the partition, 8.17 ns in flat
timing). Release 1.0 showed the same gap (flat +0.505 ns against sign-off +0.924 ns on its
worst path). So the partition had to close with that much to spare.

.. list-table:: Flat timing, functional mode, slow corner
   :header-rows: 1
   :widths: 12 40 12 36

   * - Run
     - Change
     - Worst (ns)
     - Below 0 by class
   * - trial-1
     - release 1.0's RTL and flow
     - -0.177
     - refit multiplier -0.177 (52 endpoints), background ``product_high`` -0.161 (64),
       banks -0.013
   * - trial-2
     - partition repair to 0.4 ns of setup margin
     - -0.080
     - refit multiplier -0.080 (44), background -0.004 (32)
   * - trial-3
     - and the RTL changes: coverage carry select, refit multiplier operands
     - +0.015
     - none; the worst is at the top, ``request_write`` to ``channel_copy``
   * - trial-4
     - and partition synthesis against 0.5 ns more setup uncertainty
     - +0.204
     - none

Trial-4 passed flat timing in both modes at both corners and became release 2.0's layout:
runs route-chan-r2 and route-top-r2, the same layouts rebuilt in ``build/fast``. The flow's
own final figures were +0.284 ns (partition) and +0.247 ns (top) of setup and +0.037 ns and
+0.101 ns of hold. Utilization after routing is 54% in the partition (1,445,500 um2 of cells
and SRAMs) and 84% in the top, the partitions counted in. Release 1.0 had 53% and 84%.

The top keeps release 1.0's partition pins: no path called for a move. ``make r2-dropin``
finds the outlines, all 702 top pins and 274 partition pins with their order, the four
partition places, the eight SRAM places and the supply taps equal to release 1.0's.

The release ties keep their spares. The layout step places a tie of the other value beside
each of the 16 ties after placement and holds both (``flow/release_spares.tcl``), and
placement holds the ties against repair, which had merged twelve of them into four in the
first placed top. ``make r2-spares`` finds each bit with its one load and an abutting open
spare, giving 0x0200.

Sign-off
========

Run signoff-chan-r2-1, on trial-1's partition at the ordinary bars, passed every check it
reached (29, mutants and LVS among them) and was stopped during the extra DRC rules once
trial-1 was replaced. Run signoff-chan-r2-2, on release 2.0's partition at the release bars,
failed on the record alone, since runs/signoff.csv had no rows for the new configuration::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hma_chan-fast (not signed off): 29 passed; failed: record

Run record-chan-r2 wrote those rows with ``--record`` and ``--only`` on the checks that give
the main figures. The sign-off command's figures for the partition: setup +0.281 ns, hold
+0.034 ns, 55.61 mW on its own testbench, 18,888 cells synthesized.

The project's checks on release 2.0's layouts, run one by one in ``build/fast`` on the
committed tree: scan shift through every chain of both netlists, the four-state reset of the partition's
netlist, latency 15 cycles, the coverage wrap, the floorplan and scan rules, the spine lane,
the supply taps, flat timing in both modes and corners, the pass-through pin order, the
release ties and the drop-in, each with its negative case, all passed.

Release run
===========

Run release-8 is a clean clone of commit 563b719, run with a bare environment (``env -i`` with
``PATH``, an empty ``HOME`` and ``TERM=dumb``): ``make release-2.0 layouts-identical
layouts-identical-test`` (5,222 s, exit 0), then ``make r2-handoff-all`` (21 s, exit 0)::

    SIGNOFF PASS hma_chan-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hma_top-fast: 31 passed; not applicable: frozen, rebuilt, faults
    layouts PASS: 4 layouts rebuilt as released
    handoff: 24 files in build/fast/handoff

Both levels were rebuilt with DEF SHA-256 ``a3291ff5d3c7`` and ``bff9646ae978``, the layouts
of the working runs, and releases 1.0 to 1.2 with their released hashes. Every project check
and negative case of release 1.0, run on release 2.0's layouts, passed, as did the release
ties, the drop-in and their negative cases. Power at 115 MHz, without the pass-through: full
load 284.5 mW, two channels 60.6% of it, idle 4.6%. Static drop at 1.25 times full load: VDD
0.811%, VSS 0.748%. The top's sign-off run took about 38 minutes, beside run release-9 on the
same machine.

Run release-9 is a second clean clone of the same commit, started beside release-8, for the
released configurations alone: ``make signoff WITHOUT_R2=1`` (10,072 s, exit 0) and ``make
handoff WITHOUT_R2=1`` (30 s, exit 0). ``hma_chan`` (30 passed), ``hma_top`` (31),
``hma_top-eco`` (32) and ``hma_top-metal`` (32) ended SIGNOFF PASS at the release bars, the
layouts of releases 1.0 to 1.2 rebuilt as released, and every project check and negative case
passed. Together the two runs cover all six configurations on commit 563b719. Continuous
integration passed on commit db683fe's clean clone, 14 of 14 in 1,280 s (run ci-r2-2).
