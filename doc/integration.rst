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

The Makefile builds every view from a clean checkout, and the README lists its targets.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Levels
     - Contents
   * - GDS
     - ``hma_top``
     - full layout with the four partitions and all 20 SRAMs merged
   * - LEF
     - ``hma_top``, ``hma_chan``
     - abstract with outline, pins and obstructions
   * - Liberty
     - ``hma_top``, ``hma_chan``
     - one timing model per corner: slow (1.08 V, 125 C), fast (1.32 V, -40 C) and typical
       (1.20 V, 25 C)
   * - netlist
     - ``hma_top``, ``hma_chan``
     - final routed netlist with scan and clock tree
   * - SPEF
     - ``hma_top``, ``hma_chan``
     - extracted parasitics for each corner (maximum RC at slow, minimum RC at fast, typical)
   * - SDC
     - ``hma_top``, ``hma_chan``
     - constraints for the ``func`` and ``shift`` modes

The SRAM's fast view in the kit is characterized at -55 C and stands in for the fast corner.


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


Pass-through pin order
======================

The bus runs through the lane on the east side of the spine. ``pt_in[191:0]`` is placed on
the north edge and ``pt_out[191:0]`` on the south edge, both in index order from west to
east, so ``pt_in[0]`` and ``pt_out[0]`` are the westernmost pins and bit i leaves the block
directly south of where it enters. The floorplan script sets this order. With the first
outline estimate the lane spans 2.175 to 2.475 mm from the west edge. The final pin positions
and layers are those of the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Neighbour
     - Pins
     - Order
   * - acquisition block, north
     - ``pt_in[191:0]``
     - index order west to east along the north edge
   * - classifier, south
     - ``pt_out[191:0]``
     - index order west to east along the south edge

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
