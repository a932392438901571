Top level from placement to GDS
===============================

The top level was taken from its placement through the clock tree, routing and the GDS merge
with ``make cts-top route-top gds-top``, four threads, in a build folder of its own. The
partitions were timed by views of the partition's routed database (``abstract-chan``), and
the merge took the partition's GDS from ``gds-chan`` of the same build. The global-routing
experiments below used views of a partition that had its clock tree but no routing. Flow
figures are setup at the slow corner and hold at the fast corner with the flow's nominal
extraction. Sign-off figures are named as such.

Clock tree
----------

The six root gates were moved to the middle of the spine's column (1820, 1981 um) before the
tree was built. With the partitions' insertion delay taken from their views, the tree put the
partition pins about 1.1 ns before the top's registers. The lite clock comes from its own
port and reached its registers 1.7 ns before the core registers, so delay cells go in at its
root until the two means lie within 0.1 ns (four cells in the last run). Both pass-through
stages came out within 5 ps of each other without help.

==============================  ==========  ==========
late arrival, slow corner (ns)  after tree  balanced
==============================  ==========  ==========
core_clk, top registers         2.905       2.905
core_clk, partition pins        1.822       1.822
lite_clk registers              1.2         2.853
pt_clk north stage              2.119       2.119
pt_clk south stage              2.124       2.124
==============================  ==========  ==========

The tree builder left no clock net without a tree. The scan enable's buffer tree has 736 nets
with at most eight loads each. A diode sits beside each of the 1,088 partition inputs and
gates that the partitions drive.

Global routing layers
---------------------

The first global route after the clock tree showed 204 overflowing gcell edges, six of them in
the lane at its west edge, where the scatter buses of channels 0 and 2 cross. The review's
lane finding asks for none there, so the layer settings were tried on that database at global
route alone.

=========================================================  ========  ================
settings                                                   overflow  lane gcells over
=========================================================  ========  ================
Metal2 to Metal5, 0.15 on each (as placed)                 204       6
0.65 Metal2, 0.5 Metal3, 0.15 above (dense-block values)   4,665     not counted
as above, with no adjustment in the lane and channels      11,590    not counted
Metal2 to TopMetal2, 0.15                                  99        1
Metal2 to TopMetal2, 0.15, 150 rounds                      101       0
Metal2 to TopMetal2, 0.10                                  10        0
=========================================================  ========  ================

The values that shorten detailed routing in a dense block leave the top short of tracks,
because its capacity is bound by the buses and not by pin access, and the region adjustments
cut capacity rather than restoring it. The runs kept 0.10 on every layer and let signals reach
TopMetal2, which the router used for about 4 mm of wire. The routing step fails when any
overflow lies in the lane. In the last run the final global route had 5 overflowing edges,
all in the west channel's AXI4-Lite wires, none in the lane, and detailed routing ended with
no violations.

Repair after routing
--------------------

Setup read between -0.24 and -2.3 ns on the first global routes of the runs, mostly on the
long nets into the partitions, whose placement estimates had been too short. Repairing on the
global routes before routing in detail brought it to between +0.16 and +0.6 ns after detailed
routing. One such run showed six outputs over their capacitance limit by up to 30 fF, on nets that antenna repair had lifted to upper layers, and hold at
-0.010 ns. A repair round on the extracted wires, with the fill taken out and put back and the
changes routed again, cleared both (commit 7b0f1a9).

The first sign-off timing run on that layout (``signoff run --only timing,layout``) passed
slack, clocks, port skew and the IR drop, and failed electrical on two partition outputs::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_chan2/st_coef[27] 307 fF (at most 300),
    u_chan2/st_coef[25] 301.7 fF (at most 300)

The typical corner read 274.8 fF there. Sign-off extracts the slow corner with 12% more
capacitance than the flow's nominal rules, and the partition's view allows its outputs
300 fF. Buffers at the partition outputs (commit 57a3638), the output nets routed first and
repair in rounds (commit 77bfcba) still left one output at 331 fF. Its net ran 1.7 mm: the
west partitions' pins that face a coverage bank, 2 um away, can leave only on Metal5 across
the bank, and no layer below TopMetal1 turns over it, so the route to a buffer beside the pin
looped through the lane and back. The 44 outputs that face a bank now get their buffer just
past the bank's far edge (commit af9ea94), and sign-off's electrical check passed with
266 fF at worst.

=================================  ========  ========  ========  ========
figure                             7b0f1a9   57a3638   77bfcba   af9ea94
=================================  ========  ========  ========  ========
setup WNS, flow (ns)               0.156     0.589     0.587     0.595
hold WNS, flow (ns)                0.080     0.107     0.110     0.103
setup WNS, sign-off (ns)           0.160     not run   0.743     0.791
hold WNS, sign-off (ns)            0.047     not run   0.093     0.080
outputs over 300 fF, sign-off      2         1         1         0
router violations                  0         0         0         0
=================================  ========  ========  ========  ========

The pins that face the banks remain the floorplan's weak point: their inputs reach the
partition the same way, and a layout with the banks a few microns further from the
partitions would give them a direct route.

Sign-off
--------

The whole sign-off run (``signoff run signoff/hma_top.toml -j 8``, commit 2794eb9, layout of
commit af9ea94 with the partition's routed views and GDS of its own sign-off run) took 55
minutes and ended ``SIGNOFF FAIL``. It passed the bench, coverage, mutants, gate-level runs,
equivalence with synthesis, placement, grid, routing, antennas, power, IR drop, slack,
clocks, electrical limits and the constraint checks. Setup slack was 0.791 ns and hold slack
0.080 ns (fast corner). The IR drop was 0.42% at 35.8 mW, with the partitions' power missing
because their timing views carry none. It failed on these items:

::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
      s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    fail other/core_rst_n: lite_rst_n: matches no crossing that an earlier entry has not taken
    fail registers: 45 of 4418 registers' next states differ from the RTL: u_cordic.forward_stage[1],
      u_cordic.u_stage8.x_out[0] ... (1 register of the final netlist has no partner: u_cordic.u_stage7.forward_out)
    fail rule/TM2.bR: 2 of 'Min. space of TopMetal2 lines ... is 5.0 um' at (1582.82, 2940.76), (1582.82, 2934.81)
    error inside/hma_chan: nothing shows that this macro is clean: give its SPICE as netlist, ...
    fail hma_chan: no run of its own has judged this GDS

The byte-offset bits are ignored by the interface and are now listed. The shift-mode reset
entry named lite_rst_n, which has no asynchronous clear, and now names the other two resets.
Both were checked with ``--only structure,crossings`` and pass. The top's LVS needs the
partition's circuit, which ``flow/def_spice.py`` then wrote from the partition's routed DEF
(removed later: runs/closure.rst, section Hierarchy check).
With it the partition counts as a black box for the level check, whose item no longer
applies. Each partition now counts in the power at 14.66 mW, the figure of its own run, and
the IR drop with the five taps on each edge came to 0.33% on VDD and 0.46% on VSS at
94.5 mW (``--only power,ir``), against the top's share of 1.2%.

The TM2.bR markers came from the one signal net that the router had put on TopMetal2, next
to a 20 um supply strap. The router's rules do not hold the wide-metal spacing, so signals
now stop at TopMetal1 (commit 56492f9). That rerun of placement and routing put no wire on
TopMetal2 and ended with no router violations, but sign-off's timing and layout checks on it
found two buffers at 322 and 323 fF (the repair loop had stopped after one round by the
flow's nominal extraction) and two AXI4-Lite inputs whose port buffers the repairs had taken
out. Commit 0b7cfbf holds every port buffer from the clock tree on and runs two repair
rounds with margin at least.

On that layout the checks other than the decks (``--only ... --record``) passed electrical,
clocks, routing, antennas, power and IR drop, structure and crossings, and failed one setup
endpoint at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.12543 ns (at least 0), u_reset.u_core_sync.stage2$_DFF_PN0_/Q
      to u_chan0/rst_n; 1 of 9228 endpoints miss, by 0.1254 ns in all

The synchronized core reset reaches u_chan0's rst_n through about 35 repair buffers that
placement strung on that net, the last a buf_2 driving 262 fF at 0.83 ns slew, against the
2.26 ns setup that the partition's view gives the pin. Holding the port buffers took the
slack that had hidden this. The fix is to take the chain out and give each partition's
rst_n a buffer of its own beside its pin, as the outputs have. It stands in the open items,
since a changed layout needs the 48-minute DRC run again. DRC on this layout (``--only drc``) found
no marker. Its LVS with the partition's netlist had not ended when this record was written.

================================  =================  =================
figure                            af9ea94 (whole)    0b7cfbf (partial)
================================  =================  =================
setup WNS, sign-off (ns)          0.791              -0.125
hold WNS, sign-off (ns)           0.080              see record
outputs over capacitance          0                  0
overflow, final global route      5 (lane 0)         4 (lane 0)
router violations                 0                  0
DRC markers                       2 (TM2.bR)         0 (--only drc)
cells without fill                28,113             see record
================================  =================  =================

The global route that the lane check reads comes before detailed routing. The incremental
updates of the repair rounds afterwards showed up to six gcells at the lane's west edge one
or two tracks over, on the few nets that those rounds changed, and detailed routing closed
them without a violation.

The register mismatch in the CORDIC is between the RTL and synthesis: the layout's netlist
is proved equal to the synthesized one. It is left open for synthesis.

Final pass on the shrunk partition
----------------------------------

The partition's outline shrink (1855.98 um tall, commit 6f9f3b6) took the top's die to
3940.80 x 3764.88 um. The runs below were made on that outline; each names its commit, and
the layouts were built with ``make`` in a build folder of their own, eight threads.

**RTL check (commit 8046f19).** The earlier rtl failure (45 registers) was not synthesis
dropping registers: the synthesized netlist holds ``u_cordic.u_stage8.x_out`` and ``y_out``.
The CORDIC's stage directions were an unpacked array ``forward_stage [1:8]``, and in the
flattened RTL its bit numbers run against the element numbers, so the check paired the
netlist's stage-1 register ``forward_stage[1]`` with the RTL's element 7
(``u_stage7.forward_out``), found the netlist's ``u_stage7.forward_out`` without a partner,
and could not prove the last stage's vector, which reads that direction. Scalars
``forward_1`` to ``forward_8`` give both one name. This is the one RTL change after freeze;
its reason is this report. ``signoff run --only rtl,equiv,slack`` on the rebuilt layout::

    PASS  equiv        6 of 6 items passed
    FAIL  slack        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
    FAIL  rtl          fail pending/registers: nothing fails under the pending row
    figures: setup_slack_ns=0.37071 hold_slack_ns=0.080318

Both rows were taken out of the open items. The setup miss at ``u_chan0/rst_n`` had come with
the longer partition; on this outline that path has 3.7 ns in hand. The repair chain on the
synchronized core reset is still there (about 45 buffers in series, 7.7 ns from the
synchronizer to the farthest recovery check in flat timing, which meets it by 1.37 ns), and
is listed as a weakness: a layout change that lengthens the net would show it again.

**Flat timing (commit cba50df).** ``make flat-timing`` on that layout failed setup by
0.218 ns inside the top, at a coverage bank's write data::

    u_coverage.g_bank[1].u_bank.u_ram.u_macro/B_DIN[28]  12.49  12.71  -0.22 (VIOLATED)

The path ran through a ``buf_2`` driving 0.35 pF at 1.12 ns slew and four hold delay cells
(2.4 ns). The route stage's repair rounds read the nominal extraction at both corners, 12%
under the capacitance that the slow views, flat timing and sign-off use, so the rounds saw
this endpoint met. They now read a SPEF per corner with its capacitance scaled as sign-off
scales it (``flow/spef_scale.tcl``). Rerun from the same tree:

==========================  ==============  ==============
figure                      before          after (cba50df)
==========================  ==============  ==============
flow setup WNS (ns)         0.031           0.068
flow hold WNS (ns)          0.087           0.085
flat setup, slow (ns)       -0.218          +0.068
flat hold, fast (ns)        +0.078          +0.078
into / out of partitions    1.520 / 2.557   1.509 / 2.572
lane overflow               0               0
router violations           0               0
==========================  ==============  ==============

Flat timing now also prints each clock's arrivals (commit 273deae): at the slow corner
core_clk reaches the top's pins at 2.197 to 2.573 ns and the partitions' at 2.240 to
2.701 ns, a spread of 0.504 ns; at the fast corner 0.817 to 1.066 ns, 0.249 ns.

**Partition placement in the GDS (commit f89f124).** A whole run on the first layout of this
pass failed LVS::

    fail gds/cells: 6 cells differ between the GDS and the database: u_chan1 (hma_chan) is not at
      (3200.32, 2825.13) in the GDS, ... only the GDS has a hma_chan at (1740.16, 2825.13) ...

The stream log said ``Macro not found in LEF file: hma_chan - creating dummy macro``: the
layout reader takes relative LEF paths from the DEF's folder, missed the partition's
abstract, and placed the flipped copies about their origins. The stream now passes absolute
paths, checks that each exists, and fails on that message; the same layout then put the four
partitions on their DEF places. That run was stopped there.

**Partition power at the top (commit 06c093b).** With full-load power measured in the
window, the top's power report gave each partition 0 W (``power/instances.tsv``), so the IR
drop left out their current. ``macro_mw.hma_chan = 45.67``, the partition's full-load
sign-off power, puts it back in. The run after that fix is the whole run below.

**Whole sign-off (runs signoff-top-5 and signoff-top-6).** A whole run on the layout of
cba50df with the configuration of 06c093b (signoff-top-4) was stopped after an hour in LVS,
where it was extracting the partition's layout in full. ``make signoff`` on a clean clone of
06c093b then rebuilt both levels from the committed files; the routed top's DEF came out
byte-equal to route-top-6. The partition ended ``SIGNOFF PASS`` and the top failed only its
record, which had no row yet. LVS there took the partition as a black box on the strength of
its own passing run. ``signoff run signoff/hma_top.toml -j 8 --record`` on the same clone
ended::

    SIGNOFF PASS hma_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ==========================================
figure (signoff-top-6, 06c093b)       value
====================================  ==========================================
setup slack, slow corner              +0.663 ns (coverage bank 1 write data)
hold slack, fast corner               +0.078 ns (u_chan0/sc_addr[26])
recovery, slow corner                 +1.379 ns (the core reset's repair chain)
IR drop at full load                  VDD 0.63% (7.51 mV), VSS 0.52% (6.23 mV)
power, full load                      252.77 mW, partitions at 45.67 mW each
DRC                                   0 markers (590 rules; the kit's extra rules
                                      left to the release run)
LVS                                   pass, 186,330 instances, 27,746 nets, 702 ports
clock latency, skew, port skew        2.265 ns, 0.424 ns, 0.291 ns (top's registers)
utilization of the core               84.5% (macros and partitions included)
coverage                              98.6% lines, 98.6% branches
mutants                               26 of 30, 19 of 20
synthesized cells                     18,224 (17,060 without buffers and ties)
====================================  ==========================================

The figures went to ``runs/signoff.csv`` (commit 8ae4d8c).
