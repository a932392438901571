=========================================
Gaillardia-HMA release 2.0 timing budget
=========================================

Release 2.0 is the 115 MHz speed grade of release 1.2. ``core_clk`` runs at 8.6956 ns and
``lite_clk``, divided from it, at 17.3912 ns. Everything else stays as the specification
gives it: setup at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 0.2913 ns on
``core_clk`` and 0.5825 ns on ``lite_clk``, hold at the fast corner with 50 ps, and the same
port delays in nanoseconds. The period is 1.0131 ns shorter than release 1.0's and the
uncertainty stays, so every core path loses exactly that much. Paths within ``lite_clk`` lose
2.0262 ns, and paths between the two clocks lose 1.0131 ns, since their closest edges are one
core period apart.

The figures come from ``flow/class_slack.tcl`` (``make class-slack``, or ``make
r2-class-slack`` for release 2.0), which reports the worst setup slack of each class of path
with propagated clocks and wires estimated from the routes, and from the sign-off command's
timing reports. The runs are named as in the table of runs.

Partition crossings
===================

Every crossing between the top and a partition is registered on both sides. At 8.6956 ns,
8.4043 ns are left after the setup uncertainty. Release 1.0 gave each side 4.5 ns, which no
longer fits, so each side now gets 4.0 ns: the partition's ports have input and output delays
of 4.0 ns, and 0.4043 ns remain for the skew between the two registers. Both sides need far
less than their share, since the port registers sit at the pins. The data crossings timed end
to end through the partition's timing view had 5.6 ns to spare at release 1.0. The worst
"crossing" in the class table is a partition's ``scan_in``, whose functional-mode budget at the
top (1.9 ns) sets it, not the split.

SRAM read capture
=================

This is the path that sets the clock. In the macro's slow view, derated by 5%, clock to
``A_DOUT`` is 7.815 ns (release 1.0's partition sign-off report; 7.44 ns underated). The
capture register is the scan flop ``sg13g2_sdfrbpq_1``, whose setup time there is 0.322 ns.
That leaves

    8.6956 - 0.2913 - 7.815 - 0.322 = 0.267 ns

for the wire from the pin to the register and for clock skew. The capture registers sit at the
macro's pins, so the wire takes under 20 ps, and skew is the real item. At release 1.0 the
macro's clock pin was reached 0.108 ns after its capture registers. Nearly all of that is the
5% derate on the half nanosecond of tree that the two branches do not share, of which the
reconvergence credit gives back 0.05 ns.

Two fallbacks were planned, in this order, for a layout that left under 0.10 ns on this class.
The first drives the macro's clock pin and its 32 capture registers from one leaf, which
recovers most of the derate. The second delays the capture registers' leaf by one buffer
(about 0.15 ns) after the tree, with ``insert_buffer -load_pins``. That skew would be paid back
in the accumulate loop, whose paths start at the same registers, and it costs hold into the
capture registers, whose tight hold paths are the scan inputs (+0.135 ns at release 1.0).
Neither was needed: the routed layouts keep +0.26 ns (partition) and +0.22 ns (coverage banks)
on this class by the estimate, and the sign-off command's timing gives +0.281 ns and +0.257 ns.
It is the worst setup path of each level, as planned.

Nothing checks the macro's own cycle time at this period. Its Liberty view has setup, hold and
a 0.4 ns minimum clock pulse, but no minimum period, and the kit gives no cycle time. The
derated access alone takes 90% of the period. This stays an unchecked limit.

Coverage bank adder
===================

The flat worst path of release 1.0 runs in a coverage bank from ``add_term`` to ``write_sum``:
6.742 ns in 41 cells, a ripple carry with one AND-OR pair a bit. It had +0.505 ns in flat
timing and +0.924 ns in the top's sign-off at 9.7087 ns, so about -0.1 ns would be left at
8.6956 ns. The adder stays inside the one-cycle loop.

The coverage term is only 9 bits wide, but the bank took 32-bit terms, and the registers that
carry the upper 23 zero bits are kept one for one, so synthesis built a general 32-bit adder.
Release 2.0's bank takes the term width as a parameter. The coverage banks add their 9-bit
term to the low 9 bits, and the carry of that sum selects the upper 23 bits or their
increment, which is ready as soon as the forwarding select is. The 33rd bit, which the wrap
flag reads, is the carry into a full upper word. The partition's banks keep 32-bit signed
terms and the full adder.

Other classes
=============

All figures are setup slack in nanoseconds at the slow corner. "1.0" gives the estimate and,
in brackets, the sign-off figure at 9.7087 ns. "Trial" is trial-1, release 1.0's RTL and flow
at 8.6956 ns, routed. "2.0" is the final layout (runs route-chan-r2 and route-top-r2).

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 36

   * - Class
     - 1.0
     - Trial
     - 2.0
     - Plan
   * - partition SRAM read capture
     - +1.241 (+1.225)
     - +0.187
     - +0.262
     - as above
   * - partition bank accumulate loop
     - +0.805 (+1.304)
     - +0.526
     - +0.687
     - none
   * - partition forwarding decode and read issue
     -
     -
     - +0.349
     - none
   * - background evaluator (multiply and add)
     - +1.264 (+1.414)
     - +0.118
     - +0.999
     - synthesis and repair margin (section Closure)
   * - refit engine floating-point units
     - +1.179 (+1.310)
     - +0.148
     - +0.662
     - the multiplier's own operand registers, and the margin
   * - ring sums
     - +1.346 (+1.557)
     - +0.806
     - +1.446
     - none
   * - coverage SRAM read capture
     - +1.224 (+1.269)
     - +0.183
     - +0.225
     - as above
   * - coverage accumulate loop
     - +0.873 (+0.924)
     - +0.272
     - +0.870
     - carry select (above)
   * - CORDIC stages
     - +0.695 (+1.182)
     - +0.444
     - +0.538
     - none; one stage a cycle
   * - footprint and scatter
     - +0.979
     - +0.614
     - +0.732
     - none
   * - readout, ``m_axis_tready`` into the skid buffer
     - +0.849 (+1.144)
     - +0.233
     - +0.282
     - the input delay is 5.3 ns, so the enable gets 3.1 ns from the port; fallback is a
       buffer tree of its own from the south pin
   * - readout output ports
     - +1.674 (+1.548)
     - +0.681
     - +0.809
     - output registers at the south pins
   * - AXI4-Lite slave and registers
     - +1.580 (+1.296)
     - +1.067
     - +0.672
     - the worst paths run from lite to core (``request_write`` to ``channel_copy``) and lose
       1.0131 ns; lite-to-lite paths had 5.6 ns and more
   * - spine crossings (the ``scan_in`` budget)
     - +2.600
     - +2.168
     - +2.563
     - none
   * - pass-through (``pt_clk``, unchanged)
     - +2.790
     - +3.007
     - +2.837
     - none

Groups that the table leaves out keep 1 ns or more at 8.6956 ns by release 1.0's sign-off
less 1.0131 ns: sample ports +1.6, ``smp_ready`` +2.8, lite outputs +3.8, the partition's
``rst_n`` recovery +2.9, the ``core_rst_n`` bound +3.75, the root clock-gate enables +5.2,
coverage ``A_MEN`` +1.2 and coverage ``read_term`` +1.1.

Latency stays 15 of the 20 cycles allowed, since no stage was added. A stage in the background
evaluator or the readout stays the fallback for those classes.

Closure
=======

Flat timing across the hierarchy decided closure, because it reads each level with the
layout's own extraction, which puts the partition's long datapaths about 0.4 ns slower than
the repair's global-route estimate. In trial-1 the partition's own sign-off passed at +0.224
ns, but flat timing failed in the partitions.

.. list-table:: Flat timing, functional mode, slow corner, worst setup (ns)
   :header-rows: 1
   :widths: 12 44 14 30

   * - Run
     - Change
     - Worst
     - Path
   * - trial-1
     - release 1.0's RTL and flow at 8.6956 ns
     - -0.177
     - refit ``operand_a`` to ``u_mul.product``, 1.304 ns of it in fan-out buffers;
       background ``product_high`` -0.161
   * - trial-2
     - repair margin 0.4 ns in the partition
     - -0.080
     - refit ``operand_b`` to ``u_mul.product``; background -0.004
   * - trial-3
     - and the RTL changes below
     - +0.015
     - top, ``request_write`` to ``channel_copy``
   * - trial-4
     - and partition synthesis against 0.5 ns more setup uncertainty
     - +0.204
     - refit ``multiplier_a`` to ``u_mul.product``

Trial-4 is release 2.0's layout. Each change from release 1.2's RTL, with what calls for it:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File in ``rtl/release-2.0/``
     - Change
     - Called for by
   * - ``hma_release.sv``
     - release number 0x0200
     - the release
   * - ``hma_lite_slave.sv``
     - none; release 1.2's patched file, kept whole
     - the register ``ID``
   * - ``hma_bank.sv``, ``hma_coverage.sv``
     - term width as a parameter, 9-bit coverage terms, carry select on the upper bits
     - release 1.0's flat worst path (section Coverage bank adder); review case T2
   * - ``hma_refit.sv``
     - operand registers of the multiplier's own, loaded with ``operand_a`` and
       ``operand_b``
     - trial-1's flat worst path, with 1.304 ns of fan-out buffers on ``operand_a``;
       review case T10

The flow changes for release 2.0 alone: partition synthesis reads
``constraints/hma_chan_fast_synth.sdc``, the functional constraints with 0.7913 ns of setup
uncertainty, and the partition's repair after the tree and on the global routes keeps 0.4 ns
of setup margin (``R2_CLOSURE`` in ``flow/release2.mk``). Sign-off and the hand-off views read
the functional constraints as they are.

Hold
====

The partition's hold margin was +0.041 ns at release 1.0 (+0.020 ns in the hand-off read-back).
Its path runs from the input ``sc_addr[0]`` to its port register ``sc_addr_q[0]``. The input's
minimum delay of 0 ns counts from the mean clock arrival at the port registers, this register
is clocked 0.052 ns after that mean, and one buffer (45 ps) lies between pin and register.
Hold repair stops at its own margin of 0.03 ns, so the path ends just above it. At the top the
same pin is driven by a top register across the spine, with far more delay, so the
partition-alone figure is the pessimistic one. The hold margins that release 2.0 reaches are
in the README's release 2.0 table, with the runs that made them.
