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

Every path between the core and lite domains is timed at the core period with the two clocks
aligned at the pins. A difference in arrival between ``core_clk`` and ``lite_clk`` at the pins
therefore counts against the slack of those paths. The smallest slack of the core/lite paths
at each corner will be recorded in runs/, and it bounds the skew that the chip's clock tree
may leave between the two pins.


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
time.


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
south edge. Chain lengths will be recorded in runs/ after scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Top ports
     - Chain
     - Shift clock
   * - ``scan_in[4c+k]``, ``scan_out[4c+k]``, c = 0 to 3, k = 0 to 3
     - chain k of partition ``u_chan<c>``
     - ``core_clk``
   * - ``[16]`` to ``[19]``
     - top core-domain chains 0 to 3
     - ``core_clk``
   * - ``[20]``
     - top lite-domain chain
     - ``lite_clk``
   * - ``[21]``
     - top pass-through chain
     - ``pt_clk``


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
but no parasitics. ``make handoff-sdc-test`` removes the output delays of ``smp_ready`` from
the top's functional file, and the read-back must then fail on that port.

.. list-table:: Read-back and worst slack, run handoff-1
   :header-rows: 1
   :widths: 22 12 36 15 15

   * - File
     - Verdict
     - Gaps and warnings
     - Setup, slow
     - Hold, fast
   * - ``hma_chan_func.sdc``
     - pass
     - none
     - +0.525 ns
     - +0.028 ns
   * - ``hma_chan_shift.sdc``
     - pass
     - none
     - +25.078 ns
     - +0.028 ns
   * - ``hma_top_func.sdc``
     - fail
     - 3 inputs without a delay, 6 unconstrained endpoints
     - +0.068 ns
     - +0.085 ns
   * - ``hma_top_shift.sdc``
     - fail
     - the same, and a warning on tied partition resets
     - +6.394 ns
     - +0.085 ns

The top's gaps are the same at every corner, and the project's own SDC files show them on the
routed database too, so the writing adds none. The inputs without a delay are the three
resets, which only ``set_max_delay`` bounds. The unconstrained endpoints are the inputs
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``, which no logic reads, and the D pins of
the first stages of the core-crossing and lite reset synchronizers, whose hold check the
false path from the raw resets removes. In the shift mode the timer also warns that
``rst_n`` of the four partitions is held by case analysis, which their Liberty view cannot
show.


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

.. list-table:: Liberty slack less routed slack, worst each way
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - handoff-1, views of the flow
     - handoff-trial-1, views from the corner's SPEF
     - Largest in handoff-trial-1
   * - slow
     - +473.2 / -433.5 ps, fail
     - +1.3 / -35.3 ps, pass
     - ``s_axil_awvalid`` hold, the rest within 7.0 ps
   * - typical
     - +1.0 / -20.1 ps, pass
     - +1.0 / -20.1 ps, pass
     - ``s_axil_awvalid`` hold, the rest within 4.0 ps
   * - fast
     - +193.5 / -213.7 ps, fail
     - +1.1 / -13.8 ps, pass
     - ``s_axil_awvalid`` hold, the rest within 1.7 ps

In run handoff-1 the slow and fast Liberty files were written from the nominal extraction,
while their SPEF files and sign-off scale its capacitance, so their arcs miss the corner's
wire load (the largest at ``scan_out[19]``). Run handoff-trial-1 wrote the three Liberty files
again, outside the flow, from the scaled SPEF of each corner, and they passed at every corner.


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

In the layout of run handoff-1 the pins stand 0.96 um apart, even bits on Metal4 and odd bits
on Metal2, each shape 0.20 um wide and 0.72 um deep with its centre 0.36 um inside the die
edge. ``pt_in`` spans x = 2277.120 to 2460.480 um and ``pt_out`` x = 2262.720 to
2446.080 um, so each ``pt_out[i]`` lies 14.40 um west of ``pt_in[i]``. ``pt_clk`` (Metal2)
stands at x = 2274.240 um and ``pt_rst_n`` (Metal4) at x = 2275.200 um.

Other pins are placed by edge: samples, clocks, resets, ``scan_en``, ``test_mode`` and
``scan_in`` on the north edge within the spine, readout and ``scan_out`` on the south edge
within the spine, and AXI4-Lite on the west edge at the mouth of the channel between the two
west partitions.


Power
=====

The block has one supply and one ground net. Its grid ends on TopMetal2, with straps along
the north and south edges that take five taps per rail each. The chip must feed those taps.
The static drop limit of the block is 2% per rail at 1.25 times full-load power, shared
between the levels as given in *Gaillardia-HMA specification*, section Power grid and IR
drop.

Three power figures are measured from the activity of final-netlist simulation, as cell and
SRAM power without the pass-through stages. Their limits are given in *Gaillardia-HMA
specification*, section Clock gating and power.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Activity
   * - full load
     - four channels at one sample per cycle, ring refits running, pass-through bus at half
       rate (testbench run ``workload``)
   * - two-channel
     - two channels enabled (testbench run ``two_channel``)
   * - idle
     - clocks running, no samples (testbench run ``idle``)

The measured figures will be in the table of the README once the runs exist, each naming
the run that made it.
