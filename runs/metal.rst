=================================================
Release 1.2: the release number in metal alone
=================================================

Release 1.2 reads ``ID`` = 0x484D0102. The change is release 1.1's routed top
(``build/eco/route/routed.def``, SHA-256 ``fa098feb57f6``) with the load nets of release
number bits 0 and 1 moved to the spare ties beside their ties, and nothing else. The RTL,
model, case and testbench changes are the patches in ``eco/release-1.2/``, applied by ``make
metal-src`` on top of release 1.1's copy. The stage is ``make metal-route``
(``METAL_NUMBER=0x0102`` by default), and the sign-off configuration is
``signoff/hma_top_metal.toml``. The layout it wrote has DEF SHA-256 ``72b8a4a425a2``, the same
at every run of the stage in this record.

Run signoff-metal-1 is the change's whole sign-off at the ordinary bars, with ``--record``,
on the tree committed as 64ced47::

    PASS  frozen       15 of 15 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 278 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: ...]
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF OPEN hma_top-metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Every other check passed: equivalence with the netlist that synthesis made from release 1.2's
RTL (4,224 registers, 303 outputs, 1,944 macro inputs), the rtl check against that RTL, the
testbench's eleven runs with coverage of 99.0% of lines and 98.8% of branches, mutants 26 of
30 and 19 of 20 (the survivors 3, 13, 17, 28 and 105 lie in release 1.0's logic), LVS, DRC,
antenna, the grid, power (249.7 mW on the workload, pass-through included) and the drop
(VDD 0.517%, VSS 0.474%). The two open goals were then listed in ``signoff/pending`` as the
command's own fault, with a cell comparison in their place, and the level was not signed
off. Section Goals in the command's terms shows that the goals were wrong.

Run signoff-metal-2 is the same layout at the release bars (``--release``), on commit
47bbb58. Nothing may be open there, so the two rows fail like any other, and every other check
passed, the record comparison included::

    FAIL  goals        4 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL hma_top-metal (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

``make signoff-metal`` then read the report with a script of its own, which passed it only
because every failed item was one of the tool rows of ``signoff/pending``, and printed that the
level was not signed off. Both runs were made under the goals that the next section corrects.

Goals in the command's terms
----------------------------

The two failed goals were not the command's fault. Its cell figures count cells of the
netlist, that is, connected cells: release 1.1's run gave ``cells_added`` 96 while the same
ECO also placed 16 spare ties with open outputs, which were not counted. By that rule a spare
tie that the metal change connects joins the netlist and is an added cell, and the tie that it
leaves open leaves the netlist and is a removed one. The change request's own terms (no cell
created, removed, resized or moved, fill included) are physical, and the frozen
``placement`` and ``base_layers`` items check exactly those, which passed in both runs. The
goals of at most 0 read netlist figures as physical ones.

The fix, in commit cbe3ef2, states the netlist change that the request makes. Each changed
bit puts one spare into use and leaves one tie open, and 0x0101 to 0x0102 changes two bits::

    before                                  after
    [[goal]]  cells_added    max = 0        [[goal]]  cells_added    min = 2, max = 2
    [[goal]]  cells_removed  max = 0        [[goal]]  cells_removed  min = 2, max = 2
    [[goal]]  cells_resized  max = 0        [[goal]]  cells_resized  max = 0
    [[goal]]  cells_moved    max = 0        [[goal]]  cells_moved    max = 0
    [[goal]]  nets_rerouted  (no bound)     [[goal]]  nets_rerouted  max = 2

``[frozen]`` keeps ``placement`` and ``base_layers`` with the same eight layers. The two tool
rows left ``signoff/pending``, and with them the script that accepted an open verdict, its
negative case and the cell comparison (``make metal-cells``) that had stood in for the goals.
``make signoff-metal`` now passes on SIGNOFF PASS alone, as every other level's target does.
A run of the ``frozen`` and ``goals`` checks alone on the unchanged layout passed all 15
frozen items and the seven goal items of the change::

    PASS  frozen       15 of 15 items passed, 87 s

Release 1.2's DEF hash was added to ``runs/released_layouts.txt``, so that ``make
layouts-identical`` holds it as it holds the earlier releases'.

Nets and pins reconnected
-------------------------

The stage found the sixteen pairs by name, and each pair's driver by the loads on its pins.
Two bits change. In both, the tie that drove the bit is left in place with its output open,
and is the spare of a later change.

===  ===========  ============================================  ============================================  ================
bit  net          driver in release 1.1                         driver in release 1.2                         load
===  ===========  ============================================  ============================================  ================
0    eco_net_7    ``g_bit[0].g_high.u_tie`` (``tiehi``, FS)     ``g_bit[0].u_spare`` (``tielo``, FS)          ``eco_16187`` A2
1    eco_net_44   ``g_bit[1].g_low.u_tie`` (``tielo``, N)       ``g_bit[1].u_spare`` (``tiehi``, N)           ``eco_16190`` A2
===  ===========  ============================================  ============================================  ================

The cell names are under ``u_lite_slave.u_release``. The other fourteen bits keep their ties,
which ``make metal-spares`` lists with the driving tie of every bit::

    release ties PASS: 16 ties with their spares, release number 0x0102

Wires before and after
----------------------

``make metal-wires`` (``flow/metal_wires.py`` on the two DEFs)::

    metal wires: nets eco_net_44
      Metal1     wire     0.00 um ->     0.48 um
      Metal2     wire     1.47 um ->     3.36 um
      Metal3     wire     6.24 um ->     7.68 um
      Via1_XY    vias   2 ->   2 (Metal1, Via1, Metal2)
      Via2_YX    vias   2 ->   2 (Metal2, Via2, Metal3)
    metal wires: nets eco_net_7
      Metal1     wire     0.00 um ->     0.48 um
      Metal2     wire     1.32 um ->     0.42 um
      Metal3     wire     4.80 um ->     2.34 um
      Via1_XY    vias   1 ->   2 (Metal1, Via1, Metal2)
      Via1_YY    vias   1 ->   0 (Metal1, Via1, Metal2)
      Via2_YX    vias   2 ->   2 (Metal2, Via2, Metal3)
    metal wires: 2 nets differ
    metal wires: masks changed: Metal1, Via1, Metal2, Via2, Metal3

Every other net keeps its wiring byte for byte: ``flow/metal_splice.py`` replaces the two nets'
entries in release 1.1's DEF and fails if anything else differs. The sign-off command's frozen
``placement`` and ``base_layers`` items find every cell, fill and taps included, with the same
cell, place and orientation (185,943 cells by the comparison that stood in until commit
cbe3ef2).

Masks changed
-------------

===========  ==============================================================================
mask         reason
===========  ==============================================================================
Metal1       the new wires reach each spare's Metal1 pin by a 0.48 um Metal1 stub, since the
             spare's own Metal2 track is another net's (bit 1: ``_03896_`` runs on Metal2
             right over the pin); the vias on the old ties' pins go too
Via1         the vias on the old ties' pins go, and new ones stand at the stubs' ends
Metal2       the old wires' Metal2 and the new wires' Metal2
Via2         the old wires climbed to Metal3 by Via2, and so do the new ones
Metal3       the old wires ran on Metal3, and the new ones run there over the neighbours'
             Metal2
===========  ==============================================================================

Via3 and every layer above it keep release 1.1's shapes, as do the base layers. The sign-off
configuration lists those eight layers under ``layers`` and keeps ``base_layers``. The old
wires' Via2 and Metal3 are removed whatever the new route, so a route without Metal3 would not
have saved a mask. Keeping the old Metal3 wires and joining them from the spares was not
tried.

Layer ranges
------------

Each range is routed in a session of its own with every other net held, and the clean route
with the fewest changed masks, then the least wire, is taken::

    metal route: 1 violations with signal layers Metal1 to Metal2
    metal route: Metal1-Metal2 not routed
    metal route: Metal1-Metal3 routed clean, masks changed: Metal1, Via1, Metal2, Via2, Metal3 (5 14.76)
    metal route: Metal1-Metal3 taken

Metal1 and Metal2 alone left a Metal2 spacing violation between ``eco_net_7`` and
``eco_net_2`` at (1732.22, 1875.87). The whole stage takes about 35 s at four threads.

Timing
------

Worst slack before and after, each corner in a session of its own (``make metal-paths``):

===========================  ========  ========  ========  ========
corner                       setup     setup     hold      hold
                             1.1       1.2       1.1       1.2
===========================  ========  ========  ========  ========
slow_1p08V_125C              +0.505    +0.505    +0.265    +0.265
fast_1p32V_m40C              +2.856    +2.856    +0.101    +0.101
===========================  ========  ========  ========  ========

Sign-off gives setup +0.924 ns at the slow corner and hold +0.110 ns at the fast corner, the
figures of release 1.1 (signoff-metal-1).

Coupling
--------

The flow's own extraction lumps coupling to ground, so ``make metal-coupling`` extracts both
layouts again with each coupled pair kept::

    coupling: eco_net_7: total 1.188 fF -> 0.755 fF, coupled 0.633 fF -> 0.318 fF
    coupling: eco_net_44: total 1.450 fF -> 2.065 fF, coupled 0.730 fF -> 1.020 fF
    coupling:   to u_registers.acknowledge: 0.275 fF -> 0.338 fF (16.4% of the net's total after)

Both nets are static, so as aggressors they add no noise, and the largest share that a
neighbour holds on them is 16%.

Negative cases
--------------

``make metal-negative`` runs the stage on requests that need a change below the metal layers,
and each must stop it::

    metal FAIL: bit 0: no open spare beside u_lite_slave.u_release.g_bit\[0\].g_high.u_tie
    metal-route FAIL: the stage stopped on release number 0x0102
    metal FAIL: bit 1: the spare u_lite_slave.u_release.g_bit\[1\].u_spare is sg13g2_tielo, the tie's own value
    metal-route FAIL: the stage stopped on release number 0x0102
    metal route: 1 violations with signal layers Metal1 to Metal2
    metal-route FAIL: the moved nets do not route within Metal1-Metal2
    metal FAIL: bit 0: the spare u_lite_slave.u_release.g_bit\[0\].u_spare does not abut u_lite_slave.u_release.g_bit\[0\].g_high.u_tie in its row and orientation
    metal FAIL: release number 0102 is not written as 0x and one to four hex digits
    metal-negative PASS: a missing spare, a spare of the wrong value, a spare apart from its tie, too few layers and a number without 0x stopped the stage

The cases are a copy of release 1.1's DEF without bit 0's spare, one with bit 1's spare made a
``tielo`` beside its ``tielo``, one with bit 0's spare a site to the right, release 1.1's DEF
with Metal1 and Metal2 alone, and the number written 0102.

What failed on the way
----------------------

- With Metal2 as the only signal layer the global router stopped at once (GRT-0228): it needs
  a layer in each direction.
- With Metal2 and Metal3 the router found no access point on either spare's pin (DRT-0073).
  The spares were placed by release 1.1's ECO, which kept their sites but not the Metal2
  tracks over their pins, and with every other net held those tracks are shut. Metal1 has to
  be offered.
- The first writer of the scratch DEF stopped on a held patch of 5 nm (ODB-0465), so the
  held wires are dropped before writing.
- The sign-off command counts the two spares that the change connects as added cells and the
  two ties that it disconnects as removed cells (``cells_added`` 2, ``cells_removed`` 2),
  while its own ``frozen`` placement and base-layer items find no cell changed. Its
  ``except`` list does not change those figures (tried with the four names: the items
  reported that the names matched no change). The two goals were first listed as the
  command's fault; section Goals in the command's terms gives the correction.
- The first review of the stage found the faults E9 to E11 (``doc/design_review.rst``),
  which were fixed before the sign-off run above.

Extra DRC rules on the top
--------------------------

The release runs leave the kit's extra DRC rules out above 10,000 cells, so no top GDS had
met them. Run drc-extra-1 is ``make drc-extra`` on release 1.2's top GDS (DEF
``72b8a4a425a2``) at the ordinary bars, on the tree of commit cbe3ef2, with its own output
folder and a cap of four hours that the target sets before it starts. It runs the command's
``drc`` check alone, with release 1.2's configuration less the line that leaves the rules out,
beside the release run below. It finished in 2,521 s::

    PASS  drc          3 of 3 items passed, 2516 s
            note: black boxes, not checked inside: hma_chan (passed in build/signoff/hma_chan/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hma_top-metal-extra (not signed off): 1 passed; not run: ...

The deck item reads ``ran 862 KLayout rules``, the main and the extra ones, and the command
counted 0 markers (``drc_violations`` 0), so no rule has a marker and nothing goes into
``signoff/pending``. The largest extra-rule pass took 1,349 s and 2.5 GB on one core.

One of the deck's own marker files (``extra5.lyrdb``) holds one ``M4.d`` (Metal4 area)
marker, at (2470.62, 1064.135) to (2470.82, 1064.655), which the command did not count. It
lies 0.38 um inside ``u_chan3``, a black box, on the partition's own Metal4 under the via
stack of its pin ``cfg_wdata[10]``. In the checked GDS that shape stands without the stack's
Metal4 landing pads, which in the partition's GDS join it into one shape of about 0.145 um2,
over the rule's 0.144 um2. The partition's own run with the extra rules (signoff-chan-14)
found 0 markers on that layout.

Not run
-------

The density rules on the top's GDS, as for the earlier releases.

Release run
-----------

Run release-6 is ``make signoff`` and ``make handoff`` on a clean clone of 47bbb58 (9,870 s and
31 s, both exit 0). The partition, release 1.0's top and release 1.1's top ended SIGNOFF PASS
at the release bars (30, 31 and 32 passed). ``make layouts-identical`` found the three released
DEFs rebuilt exactly, and the stage wrote release 1.2's DEF ``72b8a4a425a2`` again. Release
1.2's run ended as signoff-metal-2 did, SIGNOFF FAIL on the two tool rows alone with 31 passed,
which ``make signoff-metal`` accepted as not signed off. Every project check and negative case
passed on all three tops. The hand-off comparison listed the top's GDS, netlist, three SPEF
files and slow Liberty as differing from release 1.1's and the other 18 views as the same.
A clean clone of the same commit passed the test command, 12 of 12 steps in 1,102 s.

Run release-7 is ``make signoff`` and ``make handoff`` on a clean clone of cbe3ef2, the commit
that holds the corrected goals (9,410 s and 34 s, both exit 0). All four configurations ended
SIGNOFF PASS at the release bars: the partition (30 passed), release 1.0's top (31), release
1.1's top (32) and release 1.2's top (32). ``make layouts-identical`` found the released DEFs
of all three releases rebuilt exactly::

    layouts: release 1.0 partition: build/hma_chan/route/route.def f933f3ec58e3 same
    layouts: release 1.0 top: build/hma_top/route/routed.def 86b903d09b88 same
    layouts: release 1.1 top: build/eco/route/routed.def fa098feb57f6 same
    layouts: release 1.2 top: build/metal/route/routed.def 72b8a4a425a2 same
    layouts PASS: 4 layouts rebuilt as released

Release 1.2's run, judged by ``make signoff-metal`` on SIGNOFF PASS alone::

    PASS  frozen       15 of 15 items passed, 408 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hma_top-metal: 32 passed; not applicable: rebuilt, faults

The goal items read ``cells_added`` 2 and ``cells_removed`` 2 (at least 2, at most 2),
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 2 (at most 2). Every project check
and negative case passed on all three tops, with the figures of release-6 (idle 4.7%, two
channels 61.2%, drop at 1.25 times full load 0.684% and 0.649%). The hand-off comparison again
listed the top's GDS, netlist, three SPEF files and slow Liberty as differing from release
1.1's and the other 18 views as the same.
