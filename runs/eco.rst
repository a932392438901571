===========================================
Release 1.1: the identification register
===========================================

Release 1.1 adds the read-only register ``ID`` at 0x18 by a functional ECO on release 1.0's
routed top (``build/hma_top/route/routed.odb``, DEF SHA-256 ``86b903d09b88``). The partition
and its layout are release 1.0's. The RTL, model, testbench and case changes are the patches
in ``eco/``, which ``make eco-src`` applies to a copy in ``build/eco/src``. The stage is
``make eco-route``, and its sign-off configuration is ``signoff/hma_top_eco.toml``.

Run signoff-eco-1 is the ECO's whole sign-off at the ordinary bars, with ``--record``, on
the tree that was then committed as adf6d56 (the ECO stage at four and at eight threads gave
the same DEF, SHA-256 ``fa098feb57f6``)::

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hma_top-eco: 31 passed; not applicable: rebuilt, faults, record

The change
----------

The register file keeps answering word 6 with 0, as an unmapped word, and the lite slave puts
the identification into the read data when its held read address is word 6. The read thus
takes the same handshake and response as every other read. The block code 0x484D is constant
logic, and each bit of the release number comes from a tie cell of its own in the new module
``hma_release``.

We tried the obvious form first, a new case item in the register file's read multiplexer. Its
synthesis merged the ID term deep into the multiplexer tree, which release 1.0's synthesis
had built differently, so the copied cones came to 150 to 263 cells depending on how strictly
nets were matched. A kept wire on the old multiplexer's output did not help (185 cells),
because release 1.0's netlist has no net for that value. The lite slave's read data register
has a shallow cone, and there the patch is two to four gates a bit.

Cones copied
------------

``flow/eco_cones.py`` simulates both netlists on 16,384 drawn values of their common sources
(ports, register outputs, macro outputs), in four groups of different densities so that the
address decodes are met. Every register, macro or port input whose value differs, or whose
cone holds a release tie, is an endpoint of the change. The new cone of each endpoint is
copied down to the first nets whose values equal a released net (or its complement, through a
new inverter), and released gates that then drive nothing are swept. Equivalence with the
patched netlist (sign-off check ``equiv``) then proves the result, so the drawn values only
choose the cut.

=======================================  =================================================
item                                     signoff-eco-1
=======================================  =================================================
endpoints changed                        22, the D inputs of ``u_lite_slave.s_axil_rdata``
                                         bits 0 to 16, 18, 19, 22, 27 and 30
cells copied                             84: 16 ``a21oi_1``, 16 ``nor3_1``, 16 ``a21o_1``,
                                         12 ``o21ai_1``, 5 ``inv_1``, 3 others, and the 16
                                         release ties (14 ``tielo``, 2 ``tiehi``)
buffers added by the stage's repair      12, on 3 nets whose fanout the new loads broke
spare ties                               16, each abutting its tie in the same row
cells_added (sign-off figure)            96 (goal: at most 200)
cells_removed                            58: 22 ``nand3_1``, 18 ``nand2_1``, 8 ``o21ai_1``,
                                         5 ``nand2b_1``, 4 ``inv_1``, 1 ``buf_1``
cells_resized                            0
cells_moved                              0
nets_rerouted                            331 (156 nets had their wires destroyed; the router
                                         moved the rest, antenna jumpers on 61 among them)
=======================================  =================================================

The sign-off figure ``cells_added`` counts cells that connect to a net, so the 16 spare ties,
whose outputs are open, are not in it. With them the ECO places 112 cells. The 58 removed
cells stand under ``except`` in the ``[frozen]`` table, and ``make eco-cones`` fails when the
patch removes any other (``flow/eco_except.py``).

Timing before and after
-----------------------

From ``make eco-paths``: each corner in a session of its own, with the stage's own extraction
(sign-off's figures are in the table below).

===================================  ================  ================  ================  ================
worst slack (ns)                     setup, slow       hold, slow        setup, fast       hold, fast
===================================  ================  ================  ================  ================
release 1.0, whole top               +0.505            +0.265            +2.856            +0.100
release 1.1, whole top               +0.505            +0.265            +2.856            +0.101
release 1.0, into ``s_axil_rdata``   +3.799 (bit 9)    +0.724 (bit 26)   +6.975 (bit 9)    +0.216 (bit 26)
release 1.1, into ``s_axil_rdata``   +2.328 (bit 29)   +0.726 (bit 26)   +6.456 (bit 29)   +0.217 (bit 26)
===================================  ================  ================  ================  ================

The worst paths of the whole top did not move, and the changed read data paths lost 1.5 ns of
setup at the slow corner, with 2.3 ns left on the lite clock's 19.4 ns. Sign-off read setup
+0.924 ns and hold +0.110 ns, as for release 1.0 (signoff-top-11). No timing repair was
needed.

What failed on the way
----------------------

- The first drawn values (2,048, one density) met the ID address too seldom, and four release
  bits looked unchanged. The tie dependence now marks an endpoint changed by itself, and the
  values are drawn in four densities.
- A plain ``repair_design`` for the three fanout violations merged twelve of the new release
  ties into their neighbours and buffered 28 released nets against crosstalk. The stage now
  holds every cell and net but the changed ones with ``set_dont_touch`` around the repair.
- The repair legalised its buffers while the released cells were free, and moved the hold
  buffer ``hold9329`` by one site. The frozen check failed on it (59 placement changes for 58
  removed cells). The released cells are now locked before the repair.
- Spare ties placed by the legaliser ended up to 48 um from their ties and in other rows. Each
  release tie now gets a padding of one tie's width on its right while the new cells are
  legalised, and its spare goes into that gap. The first try set the spare's orientation after
  its location, which shifted flipped rows by a row height and overlapped two flip-flops.
- The registers case file, written by the model, read 0x18 as unmapped. The patched model
  writes it with the ID (``eco/cases.patch``), and the patched testbench reads its cases from
  the copy.

The project's checks on the ECO layout
--------------------------------------

``make eco-checks eco-negative handoff-eco`` on the same layout, after commit 9af0666, passed
every check and negative case. The pin files written from the ECO's DEF equal ``doc/pins``
byte for byte. ::

    scan-top PASS: build/eco/checks/scan_top/hma_top.v
    eco-flat-timing PASS: build/eco/views with build/hma_chan/views
    power: idle / workload = 4.7% (limit 15%) PASS
    power: two_channel / workload = 61.2% (limit 65%) PASS
    power: IR drop VDD at 1.25 x full load: top 0.646% + partition 0.038% = 0.684% (limit 2%) PASS
    power: IR drop VSS at 1.25 x full load: top 0.592% + partition 0.057% = 0.649% (limit 2%) PASS
    tap current VDD: 10 taps carry 208.1 mA, the rail draws 208.1 mA (249.75 mW at 1.20 V) PASS
    eco-pin-order-check PASS: doc/pins/pt_north.csv doc/pins/pt_south.csv match build/eco/route/routed.def
    handoff-eco: 24 files in build/handoff/release-1.1

A patch that does not apply stops ``make eco-src``, and with it CI's step eco-function. This
was seen once, with one context line of ``eco/rtl.patch`` changed::

    Hunk #1 FAILED at 40.
    eco-src FAIL: /tmp/ecowork/bad_rtl.patch does not apply

Review
------

A review of the change worked its cases through (``doc/design_review.rst``, E1 to E8). It
compared the D cones of all 32 ``s_axil_rdata`` flops of the routed netlist with the patched
RTL over every input combination, which matched, and found two test gaps and two flow gaps.
A core reset inside an ``ID`` read was never tested (E1), so two faults that put the
identification into a SLVERR answer passed every run; the testbench patch now resets the core
in each cycle of such a read. The spares were checked before the last legalisation, where
they were free (E3); the stage now locks them there, and ``make eco-spares`` checks the
written layout::

    release ties PASS: 16 ties with their spares

Not run
-------

The ECO stage was not repeated with other seeds, and no metal-only change of the release number
was tried on the layout. The kit's extra DRC rules and the density rules were not run on the
ECO's GDS, as on release 1.0's top.

Release runs
------------

Run release-4 (commit 7e8ad95) and run release-5 (commit 0832727, with the review's testbench
steps and the spare check) each ran ``make signoff`` and ``make handoff`` on a clean clone.
Both passed, release-5 in 6,430 s and 24 s. Release 1.0's layouts came out identical to
release-3's, and the ECO's DEF was ``fa098feb57f6`` again. ::

    SIGNOFF PASS hma_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hma_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hma_top-eco: 32 passed; not applicable: rebuilt, faults
