===================================
Gaillardia-HMA integration notes
===================================

Gaillardia-HMA sits between the front-end, which drives its samples from the north, and the
host DMA, which takes its maps from the south. The acquisition block's defect-candidate bus
enters on the north edge and leaves on the south edge towards the classifier. The host's
AXI4-Lite master reaches the block on the west edge. The block is delivered as a hardened top
level, ``hma_top``, that contains four placed copies of the hardened partition ``hma_chan``.
Behaviour at the ports is specified in *Gaillardia-HMA interface* and the design in
*Gaillardia-HMA specification*.


Hand-off views
==============

``make handoff`` builds every view of both levels from a clean checkout and collects them in
``build/handoff/``, in a folder for each level with a list of SHA-256 sums
(``manifest.sha256``). It collects them only after the read-back of the constraints and the
comparison of the top's timing views have passed (sections Constraints and Timing views).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``hma_top``
     - ``hma_chan``
   * - GDS
     - full layout with the four partitions and all 20 SRAMs merged
     - the partition with its four SRAMs
   * - LEF
     - abstract with outline, pins and obstructions
     - the same
   * - Liberty
     - timing view of the functional mode for each corner
     - the same, which the top's own timing reads
   * - netlist
     - final routed netlist with scan and clock trees, without fill cells
     - the same
   * - SPEF
     - extracted parasitics for each corner
     - the same
   * - SDC
     - ``func`` and ``shift`` modes, plain SDC
     - the same
   * - pin order
     - pass-through pins for the north and south neighbours (``pt_north.csv``, ``pt_south.csv``)
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
kit's extraction rules hold one nominal model, so every SPEF file comes from one extraction
with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
does for this kit. The SRAM's fast view in the kit is characterized at -55 C and stands in
for the fast corner. Each Liberty file is written in a session that has its corner alone
loaded, from the functional constraints without their driving cells, so that neither another
corner's delays nor the driving cell's delay enter its arcs.

Release 1.1 adds the register ``ID`` (section Identification register) by a functional ECO on
the routed top of release 1.0. The ECO adds 96 connected cells and 16 spare ties to the top and
removes 58, and moves no released cell, pin or clock tree cell. The partition and its layout
are unchanged. The top's GDS, LEF, Liberty, netlist and SPEF views are therefore new at
release 1.1, and the partition's views are those of release 1.0. The figures of run release-3
in these notes were taken on release 1.0. Those that the ECO could move were taken again on
the ECO's layout (run signoff-eco-1, and ``make eco-checks`` on it):

.. list-table:: The top at release 1.1
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - equivalence of the routed netlist with the synthesized release 1.1 RTL
     - pass
   * - sign-off of the top (signoff-eco-1, ordinary bars)
     - SIGNOFF PASS, setup +0.924 ns, hold +0.110 ns, as release 1.0
   * - flat timing, both modes and corners
     - func setup +0.505 ns (slow), hold +0.104 ns (fast), as release 1.0
   * - full-load power and static IR drop
     - 249.75 mW, VDD 0.517%, VSS 0.474%
   * - pass-through pin order against ``doc/pins``
     - unchanged


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Pin
     - Edge
     - Frequency
     - Relation at the pins
   * - ``core_clk``
     - north
     - 103 MHz
     - reference
   * - ``lite_clk``
     - north
     - 51.5 MHz
     - core divided by two outside the block; each rising edge must arrive together with a
       rising edge of ``core_clk``
   * - ``pt_clk``
     - north
     - 125 MHz
     - asynchronous to both
   * - all three
     - north
     - 20 MHz
     - shift mode, from the tester; no relation needed, because every chain stays in one
       domain

``pt_clk`` may stop at any time, because only the pass-through stages use it.

Every path between the core and lite domains is timed at the core period with the two clocks
aligned at the pins. A difference in arrival between ``core_clk`` and ``lite_clk`` at the pins
therefore counts against the slack of those paths. Flat timing of the routed top with the
partitions' netlists and each level's parasitics (``make flat-timing``, functional mode, run
release-3) gives their worst slack:

.. list-table:: Slack of the core/lite paths, ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``core_clk`` to ``lite_clk``
     - 3.799
     - 0.724
     - 6.975
     - 0.216
   * - ``lite_clk`` to ``core_clk``
     - 0.967
     - 0.815
     - 6.190
     - 0.286

A ``lite_clk`` edge that arrives late at its pin delays the lite launches and captures alike,
so it costs the setup slack of lite-to-core paths and the hold slack of core-to-lite paths;
one that arrives early costs the other two. The chip may therefore let a ``lite_clk`` edge
arrive at most 0.216 ns after and at most 0.286 ns before the ``core_clk`` edge it goes with,
at every corner; the limits come from the fast corner's hold checks and leave no margin.

Inside the block each clock is balanced from its pin. The arrival of the rising edge at the
register and SRAM clock pins, measured from the clock pin with the block's derates, is
(``make flat-timing``, run release-3; late arrivals for setup, early for hold):

.. list-table:: Clock insertion delay from the pin, ns
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - slow, late
     - slow, early
     - fast, late
     - fast, early
   * - ``core_clk``
     - 2.267 to 2.746
     - 2.001 to 2.433
     - 1.008 to 1.279
     - 0.878 to 1.121
   * - ``lite_clk``
     - 2.476 to 2.487
     - 2.205 to 2.215
     - 1.109 to 1.112
     - 0.980 to 0.983
   * - ``pt_clk``
     - 1.681 to 1.696
     - 1.490 to 1.504
     - 0.748 to 0.765
     - 0.657 to 0.671

``core_clk`` reaches 3,743 pins in the top and 11,728 in the four partitions; ``lite_clk``
98 and ``pt_clk`` 386, all in the top. The timing views carry these delays in their arcs, so
the chip's timer needs no latency of its own for the block's clocks.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Minimum low time
     - Notes
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears the core domain and the four partitions, sets the registers to their
       reset values and starts the clear sweep of all 20 banks. The host DMA should be reset
       with it, or discard a map that ends without ``m_axis_tlast``.
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles
     - Returns the AXI4-Lite slave to idle and keeps the configuration. The AXI4-Lite master
       is expected to share this reset.
   * - ``pt_rst_n``
     - 4 ``pt_clk`` cycles
     - Zeroes the two pass-through stages.

The resets are active low. Assertion and release may come at any time and in any order,
since each is synchronized inside the block. The clocks must run during the minimum low
time. The lengths and their reasons are given in *Gaillardia-HMA specification*, section
Resets.

Each reset pin drives only its domain's synchronizers (in releases 1.0 to 2.1 ``core_rst_n``
also reaches the AXI4-Lite readies, section Open items), and its constraints bound that wire
alone: an input delay of 0 ns against its own clock, at most 10 ns from the pin to the
synchronizers and no minimum, so the chip needs no timing of its own on the three pins. The
synchronized core reset is released on a ``core_clk`` edge and reaches the top's 2,882
asynchronous clears and the four partitions' ``rst_n`` through a buffer tree built for it,
which the partitions' ``rst_n`` continue to their 2,924 flops each; recovery and removal are
timed on all of it at every corner (section Timing views and *Gaillardia-HMA specification*,
section Partition port budgets). In ``test_mode`` every synchronized reset is held inactive.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation; both pins tied low in the application
   * - ``shift``
     - 1
     - 1
     - scan shift at 20 MHz; clock gates open, resets held inactive, SRAM enables low

The timing views take these values by case analysis. No other combination is supported.


Scan chains
===========

Every flop is a scan flop. ``scan_in`` enters on the north edge and ``scan_out`` leaves on the
south edge. Shift runs in the ``shift`` mode at 20 MHz; each chain stays in one clock domain,
so the three clocks need no relation during shift. The lengths are those of the final
netlists, traced and shifted end to end by ``make scan-chan scan-top`` (run release-3).

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Top ports
     - Chain
     - Shift clock
     - Flops
   * - ``scan_in[4c+k]``, ``scan_out[4c+k]``, c = 0 to 3, k = 0 to 3
     - chain k of partition ``u_chan<c>``
     - ``core_clk``
     - 731 each
   * - ``[16]``
     - top core-domain chain 0
     - ``core_clk``
     - 933
   * - ``[17]`` to ``[19]``
     - top core-domain chains 1 to 3
     - ``core_clk``
     - 934 each
   * - ``[20]``
     - top lite-domain chain
     - ``lite_clk``
     - 98
   * - ``[21]``
     - top pass-through chain
     - ``pt_clk``
     - 386

The longest chain has 934 flops, so a full load or unload takes 934 shift cycles (46.7 us at
20 MHz). The partitions' 16 chains hold 11,696 flops and the top's six 4,219. A partition
chain passes two to four buffers between each top scan port and the partition's pin.


Constraints
===========

The project's SDC files compute the port budgets while they are read, with procedures of the
sign-off command that are not part of the hand-off. The hand-off SDC files are therefore
written by the timer after the constraints have been applied to the routed layout with the
slow corner's parasitics, one file for each level and mode (``hma_top_func.sdc``,
``hma_top_shift.sdc``, ``hma_chan_func.sdc``, ``hma_chan_shift.sdc``). They are plain SDC and
read with the hand-off netlist alone.

Each port budget is written against the clock pin of one register (``-reference_pin``), the
register whose clock arrival lies nearest the mean arrival of that clock's registers. The pin
is chosen at the slow corner, and the budget then moves with the clock tree at every corner.
The files also hold the clocks with their uncertainty and propagated latency, the mode's case
analysis, the derates, the driving cells and loads, and the exceptions.

``make handoff-sdc-check`` reads each file back in the timer against the hand-off netlist and
the SPEF of each corner, one corner a session, twelve sessions in all. A session fails on any
warning or error of the timer, on every gap that ``check_setup`` finds (an unconstrained
endpoint, a port without a delay, a loop, an unclocked register) and on a driver with loads
but no parasitics, and on a clock whose period differs from the constraint file that the
layout was built with. ``make handoff-sdc-test`` removes the output delays of ``smp_ready`` from
the top's functional file, and the read-back must then fail on that port. For releases 2.0 to
2.2, ``make r2-handoff-sdc-period-test``, ``lp-handoff-sdc-period-test`` and
``bist-handoff-sdc-period-test`` write the top's functional file from
release 1.0's constraints, and the read-back must then fail on the period of ``core_clk``.

.. list-table:: Read-back and worst slack, run release-3
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - File
     - Verdict
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
     - Gaps and warnings
   * - ``hma_chan_func.sdc``
     - pass
     - +0.746 / +3.845 / +4.227
     - +0.145 / +0.069 / +0.020
     - none
   * - ``hma_chan_shift.sdc``
     - pass
     - +26.677 / +27.428 / +27.810
     - +0.145 / +0.069 / +0.020
     - none
   * - ``hma_top_func.sdc``
     - pass
     - +0.505 / +2.189 / +2.848
     - +0.265 / +0.164 / +0.104
     - none
   * - ``hma_top_shift.sdc``
     - pass
     - +4.602 / +6.707 / +7.837
     - +0.387 / +0.211 / +0.108
     - one warning, waived (below)

The slack comes from the hand-off netlist with each level's own SPEF and, at the top, the
partition's timing views; the partition's figures are those of the partition alone at the
budgets of its ports. The top's three resets take an input delay of 0 ns against their own
domain's clock, a bound of 10 ns and a minimum delay of 0 ns, and the four address bits
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``, which no logic reads, are held by case
analysis, so no input lacks a delay and no endpoint is unconstrained. One warning is waived,
in the top's shift mode alone: test mode holds the synchronized core reset inactive, so the
partitions' ``rst_n`` pins are tied, which their functional timing views cannot show
(STA-3793). The partition's own shift-mode timing leaves ``rst_n`` free, which covers the
tied case.


Timing views
============

The top's Liberty files are what the chip times the block by. They describe the functional
mode. Each input with a budget has a setup and a hold check against the clock of its budget,
each reset a setup (recovery) check against the clocks of the registers it releases, each
output a clock-to-output delay against its clock, and each clock pin its minimum period,
minimum pulse width and insertion delay. A clock-to-output arc comes in two groups, and the one
with ``sdf_cond`` holds the early delays. The setup and hold values already contain the
block's derates (0.95 early, 1.05 late), while the chip's derates apply to the clock-to-output
delays as to any cell's.

``make handoff-lib-check`` times, at each corner, the routed top (netlist and SPEF) and the
Liberty cell alone under a wrapper with the same ports, both under the same constraints: the
functional hand-off SDC without its driving cells and with the budgets taken from the clock
ports, since the wrapper has no register to count from. The worst slack of every setup, hold
and clock-to-output check at each port with a budget, rising and falling, is compared (2,760
checks a corner). The Liberty's slack may exceed the routed top's by at most 10 ps and fall
short of it by at most 50 ps. The limit is tighter on the optimistic side, because an
optimistic error hides a miss at the chip while a pessimistic one only costs margin. ``make
handoff-lib-test`` shortens the clock-to-output delays of ``smp_ready`` in the typical file by
20 ps, and the comparison must then fail on that port.

Not compared are the resets, which the constraints bound by ``set_max_delay`` without clock
latency while their Liberty checks count the clock tree's latency, ``scan_en`` and
``test_mode``, which case analysis holds, the four address bits that no logic reads, and the
clock pins' own arcs.

.. list-table:: Liberty slack less routed slack, ps, run release-3
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Most optimistic
     - Most pessimistic
     - Verdict
   * - slow
     - +1.9 (``m_axis_tuser[0]`` clock to output)
     - -9.1 (``s_axil_wdata[27]`` hold)
     - pass
   * - typical
     - +1.4 (``m_axis_tuser[2]`` clock to output)
     - -4.4 (``s_axil_wdata[27]`` hold)
     - pass
   * - fast
     - +1.0 (``m_axis_tdata[1]`` clock to output)
     - -2.1 (``s_axil_wdata[27]`` hold)
     - pass

Each Liberty file is written from its corner's scaled SPEF in a session of its own, so that
its arcs carry the corner's wire load. Earlier views wrote the slow and fast files from the
nominal extraction and missed the routed top by up to 473 ps at ``scan_out[19]``
(runs/closure.rst, section Via resistance and the timing views).


Pass-through pin order
======================

The bus runs through the lane on the east side of the spine. ``pt_in[191:0]`` is placed on
the north edge and ``pt_out[191:0]`` on the south edge, both in index order from west to
east, so ``pt_in[0]`` and ``pt_out[0]`` are the westernmost pins. The floorplan script sets
this order. The pass-through clock and reset, ``pt_clk`` and ``pt_rst_n``, enter on the north
edge just west of ``pt_in[0]``.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Neighbour
     - File
     - Pins
   * - acquisition block, north
     - ``doc/pins/pt_north.csv``
     - ``pt_clk``, ``pt_rst_n``, ``pt_in[191:0]`` in index order
   * - classifier, south
     - ``doc/pins/pt_south.csv``
     - ``pt_clk``, ``pt_rst_n``, ``pt_out[191:0]`` in index order

Both files are generated from the routed top's DEF by ``make pin-order-doc``, as their first
line says. Each row gives the pin, its bit, edge and layer, the centre of its shape in um from
the die's lower left corner, and the shape's width and height. ``make pin-order-check``, part
of ``make signoff``, fails on any difference between the committed files and the routed
layout, and ``make pin-order-check-test`` moves ``pt_in[5]`` by one pin pitch in a copy of the
north file, which the check must then fail.

In the layout of run release-3 the pins stand 0.96 um apart, even bits on Metal4 and odd bits
on Metal2, each shape 0.20 um wide and 0.72 um deep with its centre 0.36 um inside the die
edge. ``pt_in`` spans x = 2277.120 to 2460.480 um and ``pt_out`` x = 2262.720 to
2446.080 um, so each ``pt_out[i]`` lies 14.40 um west of ``pt_in[i]``. ``pt_clk`` (Metal2)
stands at x = 2274.240 um and ``pt_rst_n`` (Metal4) at x = 2275.200 um.


Pins by edge
============

``make pin-summary`` lists every signal pin of both routed layouts by edge, with its layers and
its span along the edge (``flow/pin_summary.py``, from each level's routed DEF). The top's die
is 3940.80 x 3764.88 um; positions are from its lower left corner, x on the north and south
edges and y on the west edge. Run release-3:

.. list-table:: ``hma_top``, 702 signal pins
   :header-rows: 1
   :widths: 10 44 10 16 20

   * - Edge
     - Pins
     - Count
     - Layers
     - Span (um)
   * - north
     - ``lite_clk``, ``lite_rst_n``, ``scan_in``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, west to east
     - 28
     - Metal2, Metal4
     - x 1807.680 to 1813.440, ``scan_in`` to 2276.160
   * - north
     - ``smp_valid``, ``smp_ready``, ``smp_data[95:0]``
     - 98
     - Metal2, Metal4
     - x 2180.160 to 2273.280
   * - north
     - ``pt_clk``, ``pt_rst_n``, ``pt_in[191:0]``
     - 194
     - Metal2, Metal4
     - x 2274.240 to 2460.480
   * - south
     - ``scan_out``
     - 22
     - Metal2, Metal4
     - x 1810.560 to 2261.760
   * - south
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[2:0]``,
       ``m_axis_tdata[63:0]``
     - 70
     - Metal2, Metal4
     - x 2194.560 to 2260.800
   * - south
     - ``pt_out[191:0]``
     - 192
     - Metal2, Metal4
     - x 2262.720 to 2446.080
   * - west
     - AXI4-Lite: write address, write data and strobes, write response, read address, read
       data and response, south to north
     - 98
     - Metal3, Metal5
     - y 1872.360 to 1892.520

No pin stands on the east edge. The north pins lie within 1807.68 to 2460.48 um and the south
pins within 1810.56 to 2446.08 um, inside the spine and its lane; the AXI4-Lite pins stand at
the mouth of the channel between the two west partitions, at a pitch of 0.42 um with one pin
on Metal3 and one on Metal5 at each position. The partition's 272 signal pins all stand on one edge, the one that faces
the spine (east in the partition's own view), between 453.60 and 820.26 um of it, on Metal3
and Metal5 at a pitch of 1.26 um; the top places the partition mirrored as needed, so
integration does not connect to them directly.


Power
=====

The block has one supply and one ground net, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends on
TopMetal2, with straps along the north and south edges that take five taps per rail each. The
chip must feed those taps. Each tap lies on the outermost TopMetal2 strap of its rail (20 um
wide, running the die's width) along the north or the south edge, at the positions below (um
from the die's lower left corner, the strap's centre line in y; ``signoff/hma_top.toml``,
``[power]``, which ``make taps-top`` compares with the taps that the floorplan writes).

.. list-table:: Supply taps
   :header-rows: 1
   :widths: 10 15 75

   * - Rail
     - y (um)
     - x (um)
   * - ``VDD``
     - 51.12 and 3743.22
     - 449.15, 1209.70, 1970.24, 2730.78, 3491.33
   * - ``VSS``
     - 21.34 and 3713.44
     - 418.91, 1194.58, 1970.24, 2745.90, 3521.57

Three power figures are measured from the activity of final-netlist simulation, as cell and
SRAM power without the pass-through stages, at the typical corner with extracted parasitics.
Their limits are given in *Gaillardia-HMA specification*, section Clock gating and power.
``make power-report`` writes them with each level's share and the cell and SRAM split
(``build/handoff/power.rst``); the figures below are from run release-3.

.. list-table:: Power from final-netlist activity, mW, run release-3
   :header-rows: 1
   :widths: 16 16 18 18 16 16

   * - Case
     - Top's own
     - Partitions
     - Total
     - Of full load
     - Limit
   * - full load
     - 55.285
     - 4 x 45.908
     - 238.919
     - 100%
     -
   * - two-channel
     - 54.808
     - 2 x 45.756, 2 x 0.007
     - 146.335
     - 61.2%
     - 65%
   * - idle
     - 11.087
     - 4 x 0.007
     - 11.115
     - 4.7%
     - 15%

The SRAMs' share of full load is 131.484 mW (55.0%), an estimate from the kit's typical view.
The pass-through stages, left out above, add about 10.8 mW in every case. A disabled or idle
partition draws its leakage alone, since its clock gate in the top stays closed.

At full load the block draws 208 mA per rail at 1.2 V, from the sign-off power of 249.74 mW
with the pass-through stages (260 mA at 1.25 times full load). The current divides unevenly
among the taps. The centre tap of each edge, at the spine, carries about a quarter of the
rail, and each outer tap about a twentieth. ``make tap-current`` counts each tap's current from the segment currents of the
top's sign-off IR analysis, which holds every tap at the supply at once, and checks that the
taps together carry the rail's current (208.1 mA on both rails). The chip must deliver, per
tap, in mA, run release-3:

.. list-table:: Current per supply tap at full load, mA (1.25 x full load in parentheses), run release-3
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Rail, edge
     - x = 449 / 419
     - 1210 / 1195
     - 1970
     - 2731 / 2746
     - 3491 / 3522
     - Sum
   * - ``VDD``, south
     - 10.1 (12.6)
     - 14.7 (18.4)
     - 52.0 (64.9)
     - 15.6 (19.5)
     - 10.4 (13.0)
     - 102.8
   * - ``VDD``, north
     - 10.4 (13.0)
     - 15.5 (19.3)
     - 52.5 (65.6)
     - 16.4 (20.5)
     - 10.6 (13.3)
     - 105.4
   * - ``VSS``, south
     - 9.8 (12.3)
     - 15.4 (19.2)
     - 50.0 (62.5)
     - 15.4 (19.2)
     - 10.0 (12.5)
     - 100.6
   * - ``VSS``, north
     - 10.3 (12.9)
     - 16.8 (20.9)
     - 52.9 (66.1)
     - 17.0 (21.2)
     - 10.6 (13.2)
     - 107.6

The x positions name ``VDD`` first and ``VSS`` second where they differ (table Supply taps).
The split rests on the analysis's ideal taps: a chip grid with its own resistance in front of
each tap shifts current towards the outer taps.

The static drop limit of the block is 2% per rail at 1.25 times full-load power, shared
between the levels as given in *Gaillardia-HMA specification*, section Power grid and IR
drop. Run release-3 gives:

.. list-table:: Static IR drop, run release-3
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Rail
     - Full load
     - 1.25 x full load
     - Limit
   * - top
     - VDD
     - 0.517% (6.20 mV)
     - 0.646%
     - 1.2% at full load
   * - top
     - VSS
     - 0.474% (5.69 mV)
     - 0.592%
     - 1.2% at full load
   * - partition
     - VDD
     - 0.030% (0.36 mV)
     - 0.038%
     - 0.4% at full load
   * - partition
     - VSS
     - 0.046% (0.55 mV)
     - 0.057%
     - 0.4% at full load
   * - both
     - VDD
     -
     - 0.684%
     - 2%
   * - both
     - VSS
     -
     - 0.649%
     - 2%

The two levels' worst drops are added per rail although they lie at different places, and the
drop at 1.25 times is 1.25 times the checked one, since the static drop is linear in the load
current.


Metal fill and density
======================

Both levels hold filler cells in every free placement site (``sg13g2_fill_1`` to
``sg13g2_fill_8``; no decap cells, which break the kit's Metal1 rule M1.b), so the rows are
continuous. Neither level holds metal or Activ fill, and the sign-off DRC, as run, leaves
density out. Fill and the density checks are left to the chip, over the whole block, the
partitions included. The block has no keep-out of its own for fill.

``make density-report`` runs the kit's density rules on each level's GDS as built. On the
partition (the GDS of run release-3, byte for byte that of release-2) they give the densities below, so the
chip's fill must bring every layer but GatPoly up to its minimum. On the top the run was
stopped after 90 minutes without a result, so the top's densities were not measured.

.. list-table:: Partition density without fill
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Density
     - Minimum
     - Maximum
   * - Activ
     - 33.95%
     - 35%
     - 55%
   * - GatPoly
     - 25.37%
     - 15%
     -
   * - Metal1
     - 25.20%
     - 35%
     - 60%
   * - Metal2
     - 18.62%
     - 35%
     - 60%
   * - Metal3
     - 21.09%
     - 35%
     - 60%
   * - Metal4
     - 20.88%
     - 35%
     - 60%
   * - Metal5
     - 7.15%
     - 35%
     - 60%
   * - TopMetal1
     - 9.77%
     - 25%
     - 70%
   * - TopMetal2
     - 0%
     - 25%
     - 70%


DRC deck as run
===============

Sign-off runs the kit's KLayout DRC deck on each level's merged GDS. At a release the sign-off
command leaves the kit's extra rules out above 10,000 cells, so both release runs of run
release-3 (signoff-chan-15 and signoff-top-11) ran the deck without them and found 0 markers.
The partition's run at the ordinary bars on the same layout (signoff-chan-14) ran the extra
rules as well, 862 rules in all, with 0 markers. The top's run takes the partitions as black
boxes on the strength of their own run and the SRAMs as the kit's. Release 1.2's top GDS was checked
once with the extra rules at the ordinary bars (run drc-extra-1, ``make drc-extra``): 862
rules, and the sign-off command counted 0 markers. The tops of releases 1.0 and 1.1 were not
checked with them, and the sign-off runs check no density. The chip's DRC with the
full deck, the extra rules and density included, is therefore the first to see the top with
everything merged.


Identification register
=======================

``ID`` (address 0x18) reads the block code and the release number, as given in
*Gaillardia-HMA specification*, section Identification. The block code is constant logic in
the lite slave's read data path. Each of the 16 bits of the release number is driven by a tie cell of its
own, and beside each tie, in the same row, the layout places a spare tie of the other value
with its output unconnected. The run record of each ECO lists the positions of all ties and
spares.

.. list-table:: Release-number ties for bit N of ``ID``, N = 0 to 15, as release 1.1 placed them
   :header-rows: 1
   :widths: 12 44 44

   * - Bit
     - Driving tie
     - Spare
   * - 1
     - ``sg13g2_tiehi``, ``u_lite_slave.u_release.g_bit[N].g_high.u_tie``
     - ``sg13g2_tielo``, ``u_lite_slave.u_release.g_bit[N].u_spare``
   * - 0
     - ``sg13g2_tielo``, ``u_lite_slave.u_release.g_bit[N].g_low.u_tie``
     - ``sg13g2_tiehi``, ``u_lite_slave.u_release.g_bit[N].u_spare``

In release 1.1 bits 0 and 8 have high ties and the other 14 bits low ones. ``make
eco-spares`` checks the written layout and netlist: each tie drives exactly one load, and
its spare has an open output and abuts it on its right in the same row and orientation.

Release 1.2 changed the number to 0x0102 by a change of metal alone on release 1.1's routed
top. Bit 0 moved
from its high tie to its low spare and bit 1 from its low tie to its high spare. The ties
that were disconnected stay in place with their outputs open and serve as the spares for a
later change, so the instance names no longer tell which tie drives a bit. ``make
metal-spares`` reads that from the written layout and netlist: either tie of a pair may drive
the bit's one load, the other's output must be open, the two must abut, and the drivers must
give the requested number.

The change is a flow step, ``make metal-route``, which takes the number as ``METAL_NUMBER``
(any 16-bit value, 0x0102 by default) and works on the previous release's routed DEF:

#. It finds each bit's pair by name and its driver by the loads on the pins, and stops with an
   error when a bit that must change has no open spare of the wanted value. A bit that keeps
   its value is not touched.
#. It moves the load net of each changing bit from the driving tie to the spare.
#. It turns the wires of every other net into fixed special wires, so that the router can
   neither move them nor reuse their tracks, and routes the moved nets alone. The signal
   layers offered grow from Metal1 and Metal2 to Metal1 to Metal3 until the nets route with
   no violation. Wider ranges are not tried.
#. It puts the moved nets' wiring into the previous DEF, whose every other byte stays the
   same, then writes the database, netlist and parasitics from it.

The sign-off configuration of the change (``signoff/hma_top_metal.toml``) starts its frozen
check from the previous release's routed DEF and keeps the base layers and every routing and
via layer that the change must not touch. Equivalence is proved against the netlist that
synthesis makes from the RTL with the new number.

The configuration's goals count cells and nets of the netlist, as the sign-off command does.
A spare that a changed bit puts into use joins the netlist and counts as an added cell, and
the tie that it leaves open leaves the netlist and counts as a removed one, while both stay
placed. From 0x0101 to 0x0102 that is exactly two of each, with none resized or moved and at
most the two moved nets rerouted. The claim that no cell is placed, removed, resized or moved,
fill included, rests on the frozen ``placement`` and ``base_layers`` items.

Masks and views of release 1.2
------------------------------

A foundry remakes five masks for release 1.2: Metal1, Via1, Metal2, Via2 and Metal3. The old
wires of the two moved nets ran on Metal2 and Metal3 through Via1 and Via2, so removing them
changes all four, and the new wires reach the spares' Metal1 pins with short Metal1 stubs.
Via3 and every layer above it keep release 1.1's shapes, as do all base layers (the sign-off
check ``frozen``). ``make metal-wires`` lists each moved net's wires by layer before and after.

Of the hand-off views, five of the top's differ from release 1.1's: the GDS, the netlist (the
two ties' connections), the SPEF of each corner (the two nets' parasitics) and the slow
Liberty view, in which four timing values moved by 0.01 ps. The typical and fast Liberty
views, the LEF abstract, both SDC files, the pass-through pin order and every partition view
are byte for byte release 1.1's. ``make handoff`` writes this comparison of the two
releases' manifests to ``build/handoff/release-1.2/compare.txt``.

Release 2.0, the 115 MHz speed grade
====================================

Release 2.0 takes release 1.2's place on the chip without a change to the floorplan. Its
outlines, the top's 702 pins with their layers, positions and order, the pass-through pin
order for both neighbours (``doc/pins/``), the four partition places, the SRAM places and the
supply taps are release 1.0's, which ``make r2-dropin`` checks on the routed layouts. ``ID``
reads 0x484D0200. The layouts are new at both levels, so every view is new, and they are
collected by ``make r2-handoff-all`` in ``build/fast/handoff/`` as release 1.0's are in
``build/handoff/``.

What differs for the integrator:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Release 2.0
   * - ``core_clk``
     - 115 MHz (8.6956 ns). The setup uncertainty stays 0.2913 ns and hold 50 ps.
   * - ``lite_clk``
     - 57.5 MHz (17.3912 ns), ``core_clk`` divided by two outside the block, each rising edge
       with a rising edge of ``core_clk``. Setup uncertainty 0.5825 ns.
   * - ``pt_clk``, shift
     - unchanged: 125 MHz, and 20 MHz in shift mode
   * - port budgets
     - unchanged in nanoseconds: samples 3.9, readout 5.3, AXI4-Lite 9.7, pass-through 3.6
   * - constraints
     - ``hma_top_func.sdc`` of the hand-off differs from release 1.0's in the two clock
       periods and the bounds on ``core_rst_n`` and ``lite_rst_n`` (one period each), and
       ``hma_chan_func.sdc`` in the period and the 4.0 ns port budgets; the shift files are
       release 1.0's
   * - Liberty
     - new views at the three corners, from release 2.0's routed top, checked against it by
       ``make r2-handoff-lib-check``; every arc differs from release 1.2's
   * - power
     - from final-netlist activity at 115 MHz, typical corner, without the pass-through
       (run release-8, ``build/fast/handoff/power.rst``): full load 284.5 mW (each partition
       55.63 mW), two channels 172.3 mW (60.6%), idle 13.0 mW (4.6%). With the pass-through,
       the full-load sign-off figure is 295.2 mW, against 249.7 mW at release 1.0.
   * - supply current
     - 246.0 mA a rail at full load (208.1 mA at release 1.0), 307.5 mA at 1.25 times
       full load. Static drop at 1.25 times full load, both levels added: VDD 0.811%,
       VSS 0.748%.

The current per tap, counted by ``make r2-tap-current`` from the top's sign-off IR analysis
in run release-8, in mA (1.25 times full load in parentheses). The centre taps at the spine
again carry about a quarter of each rail.

.. list-table:: Current per supply tap of release 2.0 at full load, mA, run release-8
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Rail, edge
     - x = 449 / 419
     - 1210 / 1195
     - 1970
     - 2731 / 2746
     - 3491 / 3522
     - Sum
   * - ``VDD``, south
     - 12.0 (15.0)
     - 17.4 (21.8)
     - 61.5 (76.8)
     - 18.5 (23.1)
     - 12.4 (15.5)
     - 121.8
   * - ``VDD``, north
     - 12.3 (15.3)
     - 18.3 (22.8)
     - 61.8 (77.3)
     - 19.3 (24.2)
     - 12.6 (15.8)
     - 124.3
   * - ``VSS``, south
     - 11.6 (14.5)
     - 18.2 (22.8)
     - 59.1 (73.9)
     - 18.2 (22.8)
     - 11.9 (14.9)
     - 119.0
   * - ``VSS``, north
     - 12.2 (15.2)
     - 19.8 (24.7)
     - 62.3 (77.8)
     - 20.1 (25.1)
     - 12.6 (15.7)
     - 127.0

Release 2.1, release 2.0 with less power
========================================

Release 2.1 takes release 2.0's place without a change to the floorplan, the clocks, the
constraints or the port budgets: its outlines, top pins and their order, pass-through pin
order, partition places, SRAM places and supply taps are release 1.0's, which ``make lp-dropin``
checks on the routed layouts. ``ID`` reads 0x484D0201. The hand-off SDC files are release 2.0's,
since the constraint files are the same. The layouts are new at both levels, so the LEF,
Liberty, SPEF, netlists and GDS are new, and ``make lp-handoff-all`` collects them in
``build/lp/handoff/`` with the power report and its comparison with release 2.0.

What differs for the integrator:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Release 2.1
   * - power
     - from final-netlist activity at 115 MHz, typical corner, without the pass-through:
       full load 162.7 mW (each partition 30.50 mW, the top's own logic 40.7 mW), two
       channels 100.9 mW (62.0%), idle 13.3 mW (8.2%). With the pass-through the full-load
       sign-off figure is 173.7 mW, against 295.2 mW at release 2.0. The SRAM writes fell to
       27.9 mW from 135.2 mW.
   * - supply current
     - 144.7 mA a rail at full load (246.0 mA at release 2.0), 180.9 mA at 1.25 times full
       load. Static drop at 1.25 times full load, both levels added: VDD 0.575%, VSS 0.636%.
   * - write latency
     - a coalesced write reaches the SRAM up to five cycles later than release 2.0's: within
       20 cycles of its earliest sample for the channel maps and 17 for coverage. Readout
       results are unchanged, since the readout still waits for the pipeline to drain.
   * - scan chains
     - each bank adds three flops. A partition chain holds 750 flops (747 at release 2.0),
       and the top's core-domain chains 890, 891, 891 and 891; the lite and pass-through chains
       keep 98 and 386 (``make lp-scan-chan lp-scan-top``).
   * - ``test_mode``
     - a run back in ``func`` after ``test_mode`` or scan shift must start with a core reset,
       whose clear sweep sets every word and clears the banks' skip counts. Without one, up to
       five sums held back when ``test_mode`` was entered are lost, and a bank's first run may
       skip too long: a skip
       count shifted in as 6 allows seven skipped writes in a row and 7 allows six. The count
       clears on the first cycle without a skip, so only that first run can be late.

The current per tap, counted by ``make lp-tap-current`` from the top's sign-off IR analysis in
run record-top-lp (the same layout as the release runs), in mA (1.25 times full load in
parentheses). The centre taps at the spine carry about half of each rail, since the SRAMs'
share has fallen.

.. list-table:: Current per supply tap of release 2.1 at full load, mA, run record-top-lp
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Rail, edge
     - x = 449 / 419
     - 1210 / 1195
     - 1970
     - 2731 / 2746
     - 3491 / 3522
     - Sum
   * - ``VDD``, south
     - 6.9 (8.7)
     - 10.1 (12.6)
     - 35.7 (44.6)
     - 10.9 (13.6)
     - 7.3 (9.1)
     - 70.9
   * - ``VDD``, north
     - 7.2 (9.0)
     - 10.8 (13.4)
     - 36.7 (45.8)
     - 11.6 (14.6)
     - 7.5 (9.4)
     - 73.8
   * - ``VSS``, south
     - 6.8 (8.5)
     - 10.6 (13.2)
     - 34.4 (43.0)
     - 10.8 (13.5)
     - 7.0 (8.8)
     - 69.6
   * - ``VSS``, north
     - 7.2 (8.9)
     - 11.6 (14.5)
     - 36.9 (46.1)
     - 12.1 (15.1)
     - 7.5 (9.4)
     - 75.3

Open items
==========

Releases 1.0 to 2.1 share two faults of the AXI4-Lite slave, which release 2.2 mends (section
Changes from release 2.1). Their layouts stay as released.

- A core reset drops ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` the moment
  ``core_rst_n`` falls, at any point of the lite period, because the slave takes them from a
  lite-domain flop pair that the pin clears. If the pin falls inside the setup or hold window
  of a ``lite_clk`` edge, the master and the slave can disagree on a handshake: a read that
  the master counts as taken then gets no response until a lite reset, or the slave answers
  an address that the master still offers. The constraints bound ``core_rst_n`` by one period
  as an input into synchronizers, so static timing does not show this path. With these
  releases, ``core_rst_n`` should fall only while the AXI4-Lite master offers nothing, or
  together with ``lite_rst_n``.
- A read that the core serves at the first core edge after ``core_rst_n`` falls is answered
  OKAY with the value inside the reset (``STATUS`` reads 0x00000009, ``SAMPLE_COUNT`` 0)
  instead of SLVERR with read data 0.

Not run at release 1.0 are the DRC of release 1.0's top with the kit's extra rules and the
top's density (sections Metal fill and density, DRC deck as run).

At release 1.1 three items stayed open. The first, a metal-only change of the release number
with no flow step or configuration of its own, is closed by release 1.2's stage and
configuration (section Identification register). These stay open at release 1.2:

- The changed-cone step of the functional ECO (``flow/eco_cones.py``) cannot run on release
  1.1's or 1.2's layout as it stands, because the release ties and the copied cells already
  carry the names that it would give a second patch. It stops with an error at its first
  step, so a later functional ECO first needs a prefix of its own for its copied cells and
  must take the ties as they are.
- Release 1.1's ECO removed the one hold buffer that release 1.0 had on
  ``acknowledge_data[1]``, since the new cone takes the register's output net. Hold into the
  lite slave's read data stays at +0.217 ns at the fast corner (``runs/eco.rst``).
- Release 1.2's goals hold the number of changed release bits as a constant: ``cells_added``
  and ``cells_removed`` are exactly 2 for 0x0101 to 0x0102. A metal change to another number
  needs its goals set again, or its sign-off fails on them.
- Release 1.1 placed the spares but kept no Metal2 track free over their pins, so the moved
  nets reach them by Metal1 stubs. A later spare placement should keep those tracks.
- The moved nets' old Metal3 wires could be kept and joined from the spares, which might leave
  Via2 and Metal3 unchanged. This was not tried.

Open or not run at release 2.0:

- Nothing checks the SRAM's own cycle time at 8.6956 ns. The macro's Liberty view has no
  minimum period and the kit gives no cycle time, while the derated access takes 90% of the
  period.
- The kit's extra DRC rules and the density rules were not run on release 2.0's top; the
  partition's release run leaves the extra rules out as well.
- Release 2.0's RTL files in ``rtl/release-2.0/`` are whole copies of their release 1.0
  namesakes with the changes in them, so a fix to a shared line must be made in both.

Open or not run at release 2.1:

- The channel maps have no latency left (20 of 20 cycles), so a later stage in the channel
  path must lower the banks' skip limit with it.
- The kit's extra DRC rules and the density rules were not run on release 2.1's top, and the
  SRAM's cycle time stays unchecked, as at release 2.0.
- Release 2.1's RTL files in ``rtl/release-2.1/`` are whole copies as well, of release 2.0's
  bank and release number.


Release 2.2: memory test
========================

Scan reaches none of the 20 SRAMs, so release 2.2 adds a memory built-in self-test that the
tester or the host starts and reads over AXI4-Lite. All 20 SRAMs are tested together through
the macros' test pins, those of disabled channels included, with March C- in four passes
(*Gaillardia-HMA specification*, section Memory test). The block keeps release 2.1's pins and
outline, and apart from the test it behaves as release 2.1. ``ID`` reads 0x484D0202.

Running the test
----------------

A test starts only with no wafer open, no readout, no clear sweep and no test running, so it
is best run straight after a core reset:

#. Wait until ``STATUS`` (0x08) bit 0 is clear, which ends the clear sweep at most 1040 core
   cycles after ``core_rst_n`` rises.
#. Write the key 0x4D425354 to ``MBIST_CMD`` (0x1C) with all four strobes. The test starts when
   the write is answered OKAY. SLVERR means that nothing started, because the data or strobes
   were wrong or the block was busy.
#. Poll ``MBIST_STATUS`` (0x20) until bit 1 (done) is set.
#. Read ``MBIST_FAIL`` (0x24) and ``MBIST_FIRST`` (0x28).

While the test runs, ``MBIST_STATUS`` reads 0x00000001 and ``STATUS`` 0x00000008, and
``smp_ready`` is low. A second start, ``CMD`` writes and configuration writes get SLVERR, and
reads are answered as usual. The test ends with every word of every SRAM at zero, so a wafer
can open as soon as done is set, and ``OVERFLOW``, ``RING_COUNT``, ``SAMPLE_COUNT`` and the
configuration keep their values.

.. list-table:: Results of a test
   :header-rows: 1
   :widths: 18 16 66

   * - Register
     - Pass
     - Bit 0 of word 5 in bank 2 of channel 1 stuck at 1
   * - ``MBIST_STATUS``
     - 0x00000002
     - 0x00000006, done and fail
   * - ``MBIST_FAIL``
     - 0x00000000
     - 0x00000400, SRAM 10
   * - ``MBIST_FIRST``
     - 0x00000000
     - 0x8A010005: valid, SRAM 10, read through port A, checkerboard, element 1, word 5

Each bit of ``MBIST_FAIL`` belongs to one SRAM. Coverage bank b is SRAM b, and bank b of
channel c is SRAM 4 + 4c + b. ``MBIST_FIRST`` holds the first failure in test order, with
the valid bit in ``[31]``, the SRAM in ``[28:24]``, the port that read it in ``[20]`` (0 for A),
the background in ``[19]`` (0 for checkerboard), the march element in ``[18:16]`` and the word
address in ``[9:0]``. In the example, element 1 of the first pass expects 0xAAAAAAAA at the odd
word 5 and reads 0xAAAAAAAB. The fields are defined in *Gaillardia-HMA interface*, section
Memory test registers.

The results stay until the next start or core reset. A core reset in mid-test stops the test,
the clear sweep follows and the results read 0 again. A lite reset alone does not affect a
test.

Run time
--------

A test takes about 41,000 core cycles and must stay under 100,000. The memory test program
bench (*Top-level testbench*, section Release 2.2 memory test program), run in Verilator on the
committed program, saw done set between 40,996 and 41,030 core cycles after the start, which is
0.357 ms at 115 MHz. The whole program, from the release of the resets through the clear sweep
to its last read, took 42,210 core cycles (0.367 ms).

Power and supply current during a test
--------------------------------------

Every SRAM works in every cycle of a test, so the block draws more than at full load. The
sign-off command's power check on the memory test bench's ``power`` run, from the edge that
starts the test to the one that ends it (``make bist-test-power``, run bist-test-power-1 on
release 2.2's working layouts), gave 45.43 mW for a partition in place and 240.26 mW for the
block with each partition at that figure, against 174.62 mW at full load. The static drop at
1.25 times that power, both levels added, is 0.652% on VDD and 0.596% on VSS, within the 2% per
rail, so all 20 SRAMs are tested at once. Each supply tap carries 9.5 to 50.4 mA during a test,
63.0 mA at most at 1.25 times, and each rail 200.2 mA; the two taps in the middle of the north
and south edges carry the most.

The test enable rule
--------------------

The macro switches its internal clock with ``*_BIST_EN``, and the macro's Liberty view has no
timing arc on that pin, so neither the block's static timing nor the chip's can check the
switch. The controllers therefore change ``*_BIST_EN`` of a port only when the port's
functional and test memory enables (``*_MEN``, ``*_BIST_MEN``) have been low for a full cycle
and stay low for a full cycle after the change. An assertion on every macro, in the RTL's SRAM
wrapper, checks this at every core edge of every RTL run and stops the run when it fails. The
netlists carry no assertions, so gate-level runs do not check the rule.

``test_mode``
-------------

``test_mode`` must change only while all three resets are held low, rise only after
``core_rst_n`` has been low for 8 core cycles, and ``core_rst_n`` must stay low for at least 8
core cycles after ``test_mode`` falls. Scan can leave ones in the test
enable registers, so ``*_BIST_EN`` may pulse for two or three cycles after ``test_mode`` falls,
and the reset holds every memory enable low while it does. In ``shift`` mode ``test_mode``
holds every ``*_BIST_EN`` and ``*_BIST_MEN`` low. The rule adds to release 2.1's, which already
asks for a core reset before a run in ``func`` after ``test_mode``.

Changes from release 2.1
------------------------

What differs for the integrator:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Release 2.2
   * - registers
     - ``MBIST_CMD`` (0x1C), ``MBIST_STATUS`` (0x20), ``MBIST_FAIL`` (0x24) and
       ``MBIST_FIRST`` (0x28) are new, and 0x2C to 0x3C stay unmapped. Every write to 0x1C
       to 0x3C other than a start gets SLVERR, as in release 2.1, and the result words read 0
       until a test has been started since the last core reset.
   * - ``COEF_CUR``
     - reads 0 while a test runs, because the top collects the results over the partitions'
       coefficient outputs
   * - ``smp_ready``
     - low while a test runs, and in the cycle before the edge that takes a start, as before a
       configuration write
   * - clear sweep
     - starts one cycle later than in release 2.1, because a bank now waits in reset with port
       B off. ``smp_ready`` still rises within 1040 core cycles of ``core_rst_n`` rising.
   * - ``test_mode``
     - changes only in reset, with 8 core cycles of reset after it falls (above)
   * - AXI4-Lite in a core reset
     - The readies fall at the second ``lite_clk`` edge after ``core_rst_n`` falls, so a
       handshake can complete only at the first two edges, and it is answered SLVERR with
       read data 0. A read that the core serves after the pin has fallen is answered SLVERR
       with read data 0 (*Gaillardia-HMA interface*, section Resets at the ports).
   * - constraints
     - The top's SDC bounds each reset pin only into its synchronizers' pins, since nothing
       else takes a raw reset. The clocks and port budgets are release 2.0's.
   * - pins and outline
     - release 2.1's, with the same pins and pin order

Replaying the test program
--------------------------

``tests/cases/mbist_program.txt`` holds the test as a production tester applies it after a
core reset. Each line is a read or write with its expected data and response, a poll with its
bound, or a wait. ``tests/gen_mbist_program.py`` writes the file, and its format is given in
the script and in *Top-level testbench*, section Release 2.2 memory test program. The poll
bounds are the specification's, with time for two reads added, so a tester can take each line
over as its own bus cycles. ``make bist-program`` builds the bench in Verilator and replays the
committed program on the RTL. The bench replays another file given as ``+program=PATH``.
