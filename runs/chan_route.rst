Routing the partition
=====================

The partition went from placement to GDS with the stages ``cts-chan``, ``route-chan`` and
``gds-chan``, at polynomial order 1. The clock tree has 445 buffers in five levels over 2,932
sinks (2,924 flops and the SRAMs' two clock pins each), with leaf clusters of eight and a skew
bound of 150 ps. Hold is repaired at the slow and fast corners with a 0.03 ns margin, and the
SRAM clock pins carry 0.07 ns more hold uncertainty so that their inputs keep 0.1 ns. Global
routing with 65% of Metal2 and 50% of Metal3 held back ended without overflow, and the detailed
router closed in three passes. Each stage takes seconds on four threads.

First sign-off run
------------------

The first whole sign-off run (commit d1cf09f) passed timing, electrical, routing, antennas,
the grid, IR drop and LVS, and failed the kit's DRC deck with 20 markers, all on one vertical
line between the two SRAMs of each strip::

    fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
      at (690.50, 1605.98) in hma_chan, ...
    fail rule/NBL.d: 8 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
    fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The floorplan put the second macro of a strip on the next site after the first, which left a
gap of 0.43 um. The macros' n-wells and buried n-layers reach their edges, and the deck sees
the two macros' wells as different nets, since they are joined only through the grid's metal.
The second macro now sits 4.8 um further on (``sram_gap`` in the partition's settings),
which clears the 3.2 um of NBL.c with margin. The rows under the gap are cut with the halo, so
no cell lands in it.

==========================  =====================  =====================
figure                      d1cf09f (first run)    6d77eaf (gap 4.8 um)
==========================  =====================  =====================
DRC markers                 20                     0
setup slack, slow (ns)      1.007                  0.875
hold slack, fast (ns)       0.029                  0.044
hold slack, slow (ns)       0.131                  0.196
clock skew (ns)             0.133                  0.130
port skew (ns)              0.079                  0.065
router violations           0                      0
IR drop (% of supply)       0.024                  0.022
utilization (%)             50.6                   50.5
==========================  =====================  =====================

The figures are the sign-off command's (``signoff run signoff/hma_chan.toml``). The second run
still fails the mutant score of the testbench (70% of 30 mutants caught, at least 85%), which
the layout does not move. DRC ran without the density rules, and the SRAMs are black boxes to
it. The slow and fast SPEF files of the hand-off views scale the nominal extraction's
capacitance, since the kit's extraction rules have one model.

Input port diodes
-----------------

The top's wires that end on the partition's input pins are not in the partition's layout, and
the abstract gives the top no antenna figures for these pins, so the antenna check at either
level cannot see them. From commit 58b20af on, the routing stage puts an ``sg13g2_antennanp``
diode on each of the 170 input nets at its port. Legalizing them moved cells by 6.8 um at most.
The sign-off run on this layout (``--record``, which wrote ``runs/signoff.csv``) gave 0.881 ns
of setup slack at the slow corner, 0.046 ns of hold slack at the fast corner, no DRC marker,
router violation or antenna fault, and 0.022% IR drop. It failed only the mutant score. With
that score listed in ``tb/pending``, the project's one list of open items, the next whole run
(commit 8b33803) ended SIGNOFF OPEN, its figures within 2% of the record, with 83% of the
mutants caught against the 85% bar.

A stricter copy of the kit's antenna deck, which credits a diode only on the layers that
already join it to the gate, found no marker in this GDS (5.6 minutes, one core). The top's wires to the input pins are outside that check; the diodes at
the ports are there for them.
