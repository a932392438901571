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
cut capacity rather than restoring it. We kept 0.10 on every layer and let signals reach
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
partition's circuit, which ``flow/def_spice.py`` now writes from the partition's routed DEF.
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
