Partition outline
=================

The partition's outline was sized from an early estimate of the cell area, and the routed
block filled only 50.6% of its core against the specification's 53%. The routed partition
had 371,417 um2 of cells, so with the four SRAMs' 1,056,669 um2 it holds 1.428 mm2. The width
stays at two SRAMs and their gap. A core of 489 rows (1848.42 um) gives 53.26% at that cell
area, so the die height goes from 1954.26 um to 1855.98 um, still on the 3.78 um row grid.

The partition was taken through ``gds-chan``, ``views-chan`` and ``checks-chan`` with the new
height, and then through the whole sign-off run. Global routing ended without overflow, and
the detailed router closed in three passes. The cell area grew by 1,600 um2 (0.4%) with the
denser placement, so the routed block measures 53.3%::

    utilisation_pct 53.32, cell_area_um2 373031.6, core 1450.56 x 1848.42 um
    setup/func/slow_1p08V_125C: 0.96796 ns, g_bank[1].u_bank.u_ram.u_macro/A_DOUT[15] to g_bank[1].u_bank.read_word[15]
    hold/func/fast_1p32V_m40C: 0.040445 ns, bg_haze[6] to bg_haze_q[6]

=========================  ======================  ======================
figure                     1954.26 um (8b33803)    1855.98 um (this run)
=========================  ======================  ======================
die (um)                   1460.16 x 1954.26       1460.16 x 1855.98
core (um)                  1450.56 x 1946.70       1450.56 x 1848.42
core area (mm2)            2.824                   2.681
cell area (um2)            371,417                 373,032
utilization (%)            50.6                    53.3
setup slack, slow (ns)     0.881                   0.968
hold slack, fast (ns)      0.046                   0.040
wire length (mm)           1,199                   1,174
router violations          0                       0
DRC markers                0                       0
=========================  ======================  ======================

The figures are the sign-off command's. Every check passed except the record, which failed on
the die area, the core area and the wire length, since runs/signoff.csv still held the old
outline's figures. DRC ran without the density rules, and the SRAMs are black boxes to it
and to LVS.

The top level was placed, routed and streamed on the new partition in the same build. Its die
goes from 3940.80 x 3961.44 um to 3940.80 x 3764.88 um. The global route left 2 overflowing
gcells, none in the lane, and the detailed router ended with no violation. The flow's setup
slack at the slow corner fell from 0.595 ns to 0.397 ns, on a ripple add in coverage bank 3,
and hold at the fast corner from 0.103 ns to 0.053 ns, at a partition's scatter address input.
The top's sign-off was not run.
