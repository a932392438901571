# Gaillardia-HMA

Gaillardia-HMA is the haze map accumulator of an unpatterned-wafer scanner's processing ASIC,
built in IHP SG13G2 at 103 MHz (releases 1.0 to 1.2) and at 115 MHz (releases 2.0 to 2.2). It takes one haze sample per core cycle, turns its polar
position into a pixel of a 64 x 64 wafer map with bilinear weights, adds the weights into a
coverage map and, for each of four detector channels, adds the haze less a radial background
into that channel's map. The background polynomial is refitted by recursive least squares at
the end of every spiral ring. Finished maps leave over AXI4-Stream and are cleared as they are
read, configuration sits behind AXI4-Lite, and the block carries a 192-bit bus of its
neighbours through two pipeline stages on its own clock.

The top level `hma_top` holds four copies of the hardened partition `hma_chan`, one per channel,
and 20 two-port 1024 x 32 SRAMs in all (four in each partition, four for coverage).

![Routed top level of release 2.2 (run rel22-2, commit 0bdb66a): four partitions around the spine](doc/layout_top.png)

## Status

**Release 2.2** is release 2.1 with a memory built-in self-test of all 20 SRAMs through the
macros' own BIST pins: March C- on every word, checkerboard then solid background, each written
through one port and read through the other and then the other way round, in about 41,000 core
cycles (*Gaillardia-HMA specification*, section Memory test). Software starts it with a key
written to `MBIST_CMD` (0x1C) and reads running, done, fail, one fail bit per SRAM and the first
failure in three more words (*Gaillardia-HMA interface*, section Memory test registers).
Everything else that a user sees is release 2.1's: function, clocks, limits, pins and outline
(`make bist-dropin` passes), and `ID` reads 0x484D0202. One controller `hma_mbist` sits in each
partition and one in the top, behind clock gates of their own, and the partition keeps its
ports: its test starts by a configuration write to word 6. The plan's review cases R10 to R13
and the specification's review cases M1 to M14 are in `doc/design_review.rst`. Both levels have
layouts of their own in `build/bist` (`rtl/release-2.2/`, `flow/release22.mk`), judged by
`hma_chan-bist` and `hma_top-bist`; the closure record is `runs/release22.rst`.
Release 2.2's AXI4-Lite slave takes the core reset only from the core domain's synchronizer,
so its outputs change only at `lite_clk` edges: a handshake at the first two lite edges after
`core_rst_n` falls is answered SLVERR with read data 0, nothing is accepted from the third, and
a read that the core serves after the pin has fallen is SLVERR with 0 rather than OKAY
(*Gaillardia-HMA interface*, section Resets at the ports). Releases 1.0 to 2.1 keep both faults,
which `doc/integration.rst` lists under their open items. The top's constraints bound each reset
pin only into its synchronizers, and the hand-off SDC of every release now comes from that
release's own constraint files.
Release 2.2 is **not signed off**. In run rel22-2, `make -k release-2.2 bist-handoff-all` on a
clean clone of commit 0bdb66a, the partition passed 29 checks and the top 28 at the release bars,
and every project check but flat timing passed with its negative case. Open are
coverage and mutants at both levels, which at a release only the locked testbenches decide, and
these never start a memory test (the memory test benches cover the controllers at the ordinary
bars, and starting a test from the locked ones would take a change to a locked file), and the
partition's timing view, whose minimum period is 0.0195 ns over the top's clock period. Each
stands in `tb/pending` with its cause and next step. Flat timing misses by 0.013 ns inside the
partition, and the partition's hold target of 0.1 ns was missed in three attempts. The full-load
and memory test power, the drop during a test, the drop-in, the gate-level runs, DRC and LVS
pass. Release 2.2's layouts have not joined the released ones.

**Release 2.1** is release 2.0 with less power: the same function, clocks, limits and drop-in,
`ID` reading 0x484D0201, and one measure. A bank skips its port B write when the next
operation accumulates onto the same word, at most five times in a row, so that a term still
reaches its SRAM within 20 cycles of its sample (*Gaillardia-HMA specification*, section Banks
and forwarding). Full load at 115 MHz fell from 284.5 mW to **162.7 mW (-42.8%)** without the
pass-through, against the target of 227.6 mW, and the sign-off command's figure of the top from
295.2 mW to 173.7 mW (goal 236.2 mW). Both levels have layouts of their own, made in `build/lp`
with release 2.1's RTL (`rtl/release-2.1/`) and judged by the configurations `hma_chan-lp` and
`hma_top-lp`. The plan is `doc/power_budget_2.1.rst`, reviewed in cases P1 to P22 of
`doc/design_review.rst`, and the closure record is `runs/release21.rst`.
It is **signed off at the release bars on run release-13**: `make release-2.1` and
`make lp-handoff-all` on a clean clone of commit 16d0500 passed (5,641 s and 38 s, exit 0),
`hma_chan-lp` ended SIGNOFF PASS (30 passed) and `hma_top-lp` SIGNOFF PASS (31 passed, its
levels check on the partition's run beside it), and every project check and negative case
passed on release 2.1's layouts (DEF SHA-256 339a03fcafc7 and b338bbb5a398, those of the
working runs, now among the released layouts). The other six configurations were signed off
on two more clean clones of the same commit beside it: release 2.0 in run release-15
(`hma_chan-fast`, `hma_top-fast`), and releases 1.0 to 1.2 in run release-14 (`make signoff`
and `make handoff` with `WITHOUT_R2` and `WITHOUT_LP`, 11,109 s and 28 s, exit 0: `hma_chan`,
`hma_top`, `hma_top-eco` and `hma_top-metal`), all SIGNOFF PASS at the release bars, with all
eight released layouts rebuilt identical. An earlier round on commit 7b09dc6 (runs release-10
to release-12) had signed off seven of the eight. The commits after 16d0500 add checks and
measurements outside `make signoff` and `make handoff`, and records (`runs/release21.rst`).

**Release 2.0** is the 115 MHz speed grade of release 1.2: `core_clk` at 8.6956 ns, `lite_clk`
at 17.3912 ns divided from it, `pt_clk` at 8 ns, and `ID` reads 0x484D0200. Its function is
release 1.2's, and it is a drop-in: release 1.0's outlines, top pins, pin order and
pass-through pin order, partition places, SRAM places and supply taps (`make r2-dropin`). Both
levels have layouts of their own, made by release 1.0's flow in `build/fast` with release
2.0's RTL (`rtl/release-2.0/`), constraints and sign-off configurations `hma_chan-fast` and
`hma_top-fast`. The plan is `doc/budget_2.0.rst` and the closure record `runs/release2.rst`.
It is **signed off at the release bars on run release-8**: `make release-2.0`,
`make layouts-identical` and `make r2-handoff-all` on a clean clone of commit 563b719 passed
(5,222 s and 21 s, exit 0), `hma_chan-fast` ended SIGNOFF PASS (30 passed) and `hma_top-fast`
SIGNOFF PASS (31 passed, its levels check on the partition's run beside it), and every project
check and negative case passed on release 2.0's layouts. The same run rebuilt the layouts of
releases 1.0, 1.1 and 1.2 identical to the released ones, and release 2.0's own identical to
those of the working runs (DEF SHA-256 a3291ff5d3c7 and bff9646ae978). The released four
configurations were signed off again in run release-9, a second clean clone of the same
commit beside it: `make signoff WITHOUT_R2=1` and `make handoff WITHOUT_R2=1` passed (10,072 s
and 30 s, exit 0), with SIGNOFF PASS at the release bars for `hma_chan` (30 passed), `hma_top`
(31), `hma_top-eco` (32) and `hma_top-metal` (32), the layouts of releases 1.0 to 1.2 rebuilt
as released, and every project check and negative case passing.

**Release 1.2** reads 0x484D0102 in `ID` (release number 0x0102). It is release 1.1's routed
top with the release number changed in metal alone: the load nets of bits 0 and 1 moved to
the spare ties beside their ties, every cell, fill cell and base layer stayed as it was, and
only those two nets were routed again (`runs/metal.rst`). The partition is release 1.0's.
It was declared at commit 47bbb58 on run release-6, and is **signed off at the release bars
on run release-7**: `make signoff` and `make handoff` on a clean clone of commit cbe3ef2
passed (9,410 s and 34 s, exit 0), and all four configurations ended SIGNOFF PASS
at the release bars: the partition (30 passed), release 1.0's top (31), release 1.1's top
(32) and release 1.2's top (32). In the same run releases 1.0 and 1.1 were rebuilt with
identical layouts (DEF SHA-256 f933f3ec58e3, 86b903d09b88 and fa098feb57f6), and release
1.2's layout was rebuilt unchanged (72b8a4a425a2). Release 1.2's goals count cells of the
netlist, as the sign-off command does: the two spares put into use are its 2 added cells and
the two ties left open its 2 removed ones, while the frozen placement and base layers hold
every cell in place. Before commit cbe3ef2 the goals asked for no added or removed cell at
all, which read those netlist figures as physical ones, and the level failed on them.

**Release 1.1** adds the read-only register `ID` at 0x18 (block code 0x484D, release number
0x0101) by a functional ECO on release 1.0's routed top, with the partition and its layout
unchanged (`runs/eco.rst`). It is declared at commit 0832727, on run release-5: `make signoff` and `make handoff` on a clean clone of that commit passed (6,430 s and 24 s, exit 0). The ECO's configuration ends **SIGNOFF PASS at the release bars** (32 passed), and in the same run release 1.0 was rebuilt with identical layouts (DEF SHA-256 86b903d09b88 and f933f3ec58e3) and both its configurations passed at the release bars again. Every project check and negative case passed on both tops.

**Release 1.0** is declared at commit 3940046, on run release-3: `make signoff` and
`make handoff` on a clean clone of that commit passed as a whole. Both levels end **SIGNOFF
PASS at the release bars** (`signoff run --release`): the partition `hma_chan` in run
signoff-chan-15 and the top `hma_top` in run signoff-top-11, whose hierarchy check (`levels`)
ties each placed partition to the partition's own passing run on the same GDS. Every project
check and its negative case passed. No item of release 1.0 is listed as pending. What was left out or not
run is listed below.

The partition is judged by its own testbench at its ports (`tb/README.rst`, section Partition
testbench). The top-level testbench, which had judged it in place until run release-2, could
not reach its release bar for mutants, since one mutant changes nothing at the top's ports.

## Targets and results

Figures come from run release-3 (commit 3940046) unless a row names another run; run names
are those of `runs/runs.csv`, and sign-off figures come from the `signoff` command. SRAM timing
and power rest on the kit's Liberty views of the macro; SRAM power comes from its typical view
and is an estimate.

| target | limit | partition `hma_chan` | top `hma_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** at the release bars (signoff-chan-15) | **PASS** at the release bars (signoff-top-11) |
| setup slack, slow corner, 5% OCV | >= 0 | +1.225 ns | +0.924 ns |
| hold slack, fast corner | >= 0 | +0.041 ns | +0.110 ns |
| recovery and removal of the core reset | >= 0 | recovery +3.400 ns, removal +0.302 ns | recovery +3.699 ns, removal +0.449 ns (all three resets) |
| flat timing across the hierarchy, both modes, both corners | >= 0 | | func: setup +0.505 ns (slow), hold +0.104 ns (fast); shift: hold +0.104 ns, setup +4.602 ns (`make flat-timing`) |
| clock insertion delay and skew, slow corner | | latency 1.099 ns, skew 0.157 ns, port skew 0.091 ns | top's registers: latency 2.344 ns, skew 0.366 ns, port skew 0.054 ns; across the hierarchy core_clk 2.267 to 2.746 ns (`make flat-timing`) |
| throughput | 1 sample a cycle | | 1.000 (bench workload) |
| sample input to SRAM write | <= 20 cycles | | 15 cycles to the partitions' banks, 12 to the coverage banks (`make latency`) |
| cells (estimate 17,000 / 13,000) | | 18,729 synthesized at `POLY_ORDER` 1, 22,688 placed | 18,311 own cells synthesized, 26,715 placed |
| SRAMs | 20 | 4 per partition | 4 coverage, 20 in all |
| outline | goal on die area | 1460.16 x 1855.98 um | 3940.80 x 3764.88 um |
| utilization, routed | 53% | 53.37% | 84.36% of the core with the partitions |
| plain channels between partitions | <= 30 um | | 29.82 um |
| spine lane and final global route | no overflow | | 0 overflowing edges in the final global route, lane included; lane tracks fit (`make lane-top`) |
| static IR drop at full-load power | 0.4% / 1.2% | VDD 0.030%, VSS 0.058% (partition testbench); in place in the top: VDD 0.030%, VSS 0.046% | VDD 0.517%, VSS 0.474%, partitions at full load |
| static IR drop at 1.25 x full load, both levels | 2% per rail | | VDD 0.684%, VSS 0.649% (`make power-report`) |
| current per supply tap | | | 9.8 to 52.9 mA, 66.1 mA at most at 1.25 x full load (`make tap-current`) |
| DRC and LVS | clean | 0 markers, LVS pass; with the kit's extra rules 0 markers (signoff-chan-14, ordinary bars) | 0 markers without the extra rules (left out above 10,000 cells at a release), LVS pass with the partitions black-boxed on their own run |
| full-load power | | 45.91 mW a partition, in place in the top's workload (45.91 mW on the partition testbench's own) | 238.9 mW without the pass-through, the basis of the ratios below; 249.7 mW with it, the sign-off figure that the drop uses (`make power-report`) |
| idle power | <= 15% of full load | | 4.7% (11.1 of 238.9 mW, both without the pass-through) |
| two-channel power | <= 65% of full load | | 61.2% (146.3 of 238.9 mW, both without the pass-through) |
| testbench coverage | 90% lines and branches | 99.7% and 99.5% (partition testbench) | 98.6% and 98.6% |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30 and 17 of 20 (one more proved equivalent), partition testbench | 26 of 30 (2 more proved equivalent), 19 of 20 |

### Release 1.1

The top of release 1.1 is the ECO's layout, signed off by `signoff/hma_top_eco.toml` with the
top's locked limits. The partition's figures in the table above stay those of release 1.0,
since its layout and runs are unchanged; the top's figures that the ECO moved are these.
Figures come from the ECO's runs: the verdict from release-5 (commit 0832727), the other figures from signoff-eco-1 (the ECO's whole sign-off with `--record`, same layout, DEF SHA-256 fa098feb57f6) unless a row names another run.

| target | limit or goal | top `hma_top`, release 1.1 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** at the release bars (release-5); PASS at the ordinary bars (signoff-eco-1) |
| cells added by the ECO | at most 200 | 96, and 16 spare ties with open outputs (signoff-eco-1) |
| cells removed, resized, moved; nets rerouted | | 58 removed (listed under `except`), 0 resized, 0 moved; 331 nets rerouted (signoff-eco-1) |
| ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged (sign-off `frozen`) |
| setup slack, slow corner / hold slack, fast corner | >= 0 | +0.924 ns / +0.110 ns, as release 1.0 (signoff-eco-1) |
| flat timing across the hierarchy | >= 0 | func setup +0.505 ns (slow), hold +0.104 ns (fast), as release 1.0 (`make eco-checks`) |
| full-load power | | 249.75 mW with the pass-through (sign-off `power`, which the drop uses); 238.9 mW without it, the basis of the ratios (release-6, `make eco-checks`) |
| idle and two-channel power, without the pass-through | <= 15%, <= 65% | idle 4.7% (11.1 of 238.9 mW), two channels 61.2% (146.3 of 238.9 mW) (release-6, `make eco-checks`) |
| static IR drop at full load; at 1.25 x, both levels | 1.2%; 2% | VDD 0.517%, VSS 0.474%; 0.684% and 0.649% |
| testbench coverage and mutants (patched RTL and testbench) | 90%; 85% of 30, 70% of 20 | 98.6% and 98.6%; 26 of 30 and 19 of 20 (signoff-eco-1) |
| `ID` read and write | 0x484D0101 OKAY; SLVERR | both, including the first lite cycle after each reset (testbench `registers` and `resets`) |

### Release 1.2

The top of release 1.2 is the metal-only change's layout, checked by
`signoff/hma_top_metal.toml` with the top's locked limits. The partition's figures stay those
of release 1.0. Figures come from signoff-metal-1 (the change's whole sign-off with
`--record`, commit 64ced47, DEF SHA-256 72b8a4a425a2) unless a row names another run.

| target | limit or goal | top `hma_top`, release 1.2 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS at the release bars | **SIGNOFF PASS**, 32 passed (release-7, commit cbe3ef2) |
| cells added and removed, in the netlist | exactly 2 each (one spare put into use and one tie left open for each changed bit) | 2 and 2 (release-7) |
| cells resized, moved | at most 0 | 0, 0 (release-7) |
| nets rerouted | at most 2 | 2 (`eco_net_7`, `eco_net_44`) (release-7) |
| ports, pins, pin order, outline, clock tree, placement, base layers | unchanged | unchanged (sign-off `frozen`) |
| routing and via layers | unchanged where not needed | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged; Metal1, Via1, Metal2, Via2 and Metal3 changed (`make metal-wires`) |
| equivalence with release 1.2's synthesized RTL | proved | 4,224 registers, 303 outputs and 1,944 macro inputs proved |
| setup slack, slow corner / hold slack, fast corner | >= 0 | +0.924 ns / +0.110 ns, as release 1.1 |
| flat timing across the hierarchy | >= 0 | func setup +0.505 ns (slow), hold +0.104 ns (fast); shift hold +0.104 ns, setup +4.601 ns (release-6, `make metal-checks`) |
| full-load power | | 249.7 mW with the pass-through (sign-off `power`, which the drop uses); 238.9 mW without it, the basis of the ratios (release-6, `make metal-checks`) |
| idle and two-channel power, without the pass-through | <= 15%, <= 65% | idle 4.7% (11.1 of 238.9 mW), two channels 61.2% (146.3 of 238.9 mW) (release-6, `make metal-checks`) |
| static IR drop at full load; at 1.25 x, both levels | 1.2%; 2% | VDD 0.517%, VSS 0.474%; VDD 0.684%, VSS 0.649% (release-6, `make metal-checks`) |
| testbench coverage and mutants (patched RTL and testbench) | 90%; 85% of 30, 70% of 20 | 99.0% and 98.8%; 26 of 30 and 19 of 20 |
| `ID` read | 0x484D0102 OKAY | in every read, including the first lite cycle after power-up, after each reset and after all three together (testbench `registers` and `resets`) |

### Release 2.0

Release 2.0 has layouts of its own at both levels, signed off by `signoff/hma_chan_fast.toml`
(`hma_chan-fast`) and `signoff/hma_top_fast.toml` (`hma_top-fast`) with the levels' locked
limits and goals on both periods. Figures come from the sign-off runs at the ordinary bars on
commit c9ff448's tree (signoff-chan-r2-3 for the partition, signoff-top-r2-1 for the top) and
from the project's checks on the same layouts (DEF SHA-256 a3291ff5d3c7 and bff9646ae978),
unless a row names another run. Run release-8 rebuilt both layouts identical, and its record
check found the sign-off figures within 2% of these.

| target | limit or goal | partition `hma_chan`, release 2.0 | top `hma_top`, release 2.0 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at the release bars | **PASS** at the release bars, 30 passed (release-8) | **PASS** at the release bars, 31 passed (release-8) |
| clock periods | `core_clk` at most 8.6956 ns, `lite_clk` at most 17.3912 ns | 8.6956 ns (goal passed) | 8.6956 ns and 17.3912 ns (goals passed) |
| setup slack, slow corner, 5% OCV | >= 0 | +0.281 ns | +0.257 ns |
| hold slack, fast corner | >= 0 | +0.034 ns (`sc_addr[12]` into its port register, as at 1.0) | +0.104 ns |
| flat timing across the hierarchy, both modes, both corners | >= 0 | | func: setup +0.204 ns (slow), +1.963 ns (fast); hold +0.257 ns (slow), +0.092 ns (fast); shift: hold +0.338 ns (slow), +0.101 ns (fast), setup +4.474 ns (`make r2-flat-timing`) |
| clock insertion delay and skew, slow corner | | latency 1.014 ns, skew 0.091 ns, port skew 0.053 ns | latency 2.426 ns, skew 0.320 ns, port skew 0.075 ns |
| SRAM read capture (the budget's binding path) | >= 0 | +0.281 ns, the partition's worst setup path (`read_word[28]` of bank 1) | +0.257 ns, the top's worst setup path (coverage bank 1, `read_word[7]`) |
| throughput | 1 sample a cycle | | 1.000 (bench workload) |
| sample input to SRAM write | <= 20 cycles | | 15 cycles to the partitions' banks, 12 to the coverage banks (`make r2-latency`) |
| cells | estimate 17,000 / 13,000 | 18,888 synthesized, 22,870 placed | 17,923 own cells synthesized, 26,424 placed |
| utilization, routed | measured | 53.9% (sign-off `placement`) | 84.3% of the core with the partitions |
| outline, pins, pin order, partition and SRAM places, supply taps | release 1.0's | equal (`make r2-dropin`) | equal (`make r2-dropin`) |
| release ties | one a bit with an abutting open spare | | 16 of 16, giving 0x0200 (`make r2-spares`) |
| DRC and LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass |
| static IR drop at full load | 0.4% / 1.2% | 0.060% | VDD 0.600%, VSS 0.539%, partitions at full load (release-8) |
| static IR drop at 1.25 x full load | 2% per rail | | VDD 0.811%, VSS 0.748%, both levels added (release-8, `make r2-power-report`) |
| full-load power at 115 MHz | | 55.61 mW on its own testbench, 55.63 mW in place | 284.5 mW without the pass-through, the basis of the ratios; 295.2 mW with it, the sign-off figure that the drop uses (release-8) |
| idle and two-channel power | <= 15%, <= 65% of full load | | idle 4.6% (13.0 of 284.5 mW), two-channel 60.6% (172.3 of 284.5 mW) (release-8) |
| current per supply tap | | | 11.6 to 62.3 mA, 77.8 mA at most at 1.25 x full load; 246.0 mA a rail (release-8, `make r2-tap-current`) |
| testbench coverage | 90% lines and branches | 99.7% and 99.5% | 99.0% and 98.8% |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30 and 17 of 20 | 26 of 30 and 19 of 20 |
| `ID` read | 0x484D0200 OKAY | | every read in testbench runs `registers` and `resets` |

### Release 2.1

Release 2.1's figures come from the working runs on commit 4f5a421's tree in `build/lp` (layout
lp-2: signoff-chan-lp-2 for the partition, signoff-top-lp-1 and record-top-lp for the top, and
the project's checks on the same layouts), unless a row names another run. Runs release-10
and release-13 rebuilt both layouts identical, and their record checks found the sign-off
figures within 2% of these.

| target | limit or goal | partition `hma_chan`, release 2.1 | top `hma_top`, release 2.1 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at the release bars | **PASS** at the release bars, 30 passed (release-13 and release-10; signoff-chan-lp-2 before them) | **PASS** at the release bars, 31 passed (release-13 and release-10); in the working runs 30 passed at the release bars with the record failing before its rows existed (signoff-top-lp-1), and **PASS** at the ordinary bars (record-top-lp) |
| full-load power at 115 MHz | partition <= 44.49 mW, top <= 236.2 mW (goals), full load <= 227.6 mW | 30.64 mW on its own testbench (goal passed), 30.50 mW in place | 173.69 mW with the pass-through (goal passed); 162.74 mW without it, the basis of the ratios, against 284.49 mW at release 2.0 (-42.8%) |
| placed netlist's power, own bench | measured at placement | 25.46 mW without a clock tree, against 46.42 mW at release 2.0 (placed-power-2, after sign-off) | |
| idle and two-channel power | <= 15%, <= 65% of full load | | idle 8.2% (13.3 of 162.7 mW), two-channel 62.0% (100.9 of 162.7 mW) |
| clock periods | `core_clk` at most 8.6956 ns, `lite_clk` at most 17.3912 ns | 8.6956 ns (goal passed) | 8.6956 ns and 17.3912 ns (goals passed) |
| setup slack, slow corner, 5% OCV | >= 0 | +0.271 ns | +0.081 ns |
| hold slack, fast corner | >= 0; partition >= 0.1 ns | +0.121 ns (write data into an SRAM; port registers above it) | +0.104 ns |
| flat timing across the hierarchy, both modes, both corners | >= 0 | | func: setup +0.035 ns (slow), +1.834 ns (fast); hold +0.261 ns (slow), +0.048 ns (fast); shift: hold +0.302 ns (slow), +0.048 ns (fast), setup +4.256 ns (`make lp-flat-timing`) |
| clock insertion delay and skew, slow corner | | latency 1.234 ns, skew 0.091 ns, port skew 0.056 ns | latency 2.621 ns, skew 0.347 ns, port skew 0.107 ns |
| sample input to SRAM write, strict reading | <= 20 cycles, from the earliest sample of a coalesced sum | | 20 cycles into the channel maps, 17 into coverage (`make lp-write-latency`, with its negative runs) |
| throughput | 1 sample a cycle | | 1.000 (bench workload) |
| port B writes at full load | | 20.6% of release 2.0's (`make lp-bank-counts`) | 20.6% in the coverage banks |
| cells | estimate 17,000 / 13,000 | 18,918 synthesized, 23,047 placed | 18,041 own cells synthesized, 26,685 placed |
| utilization, routed | measured | 53.7% | 84.3% of the core with the partitions |
| outline, pins, pin order, partition and SRAM places, supply taps | release 1.0's | equal (`make lp-dropin`) | equal (`make lp-dropin`) |
| release ties | one a bit with an abutting open spare | | 16 of 16, giving 0x0201 (`make lp-spares`) |
| DRC and LVS | clean | 0 markers, LVS pass; with the kit's extra rules 0 markers (drc-chan-lp-1) | 0 markers, LVS pass; with the kit's extra rules 0 markers counted (drc-extra-lp-1) |
| static IR drop at full load | 0.4% / 1.2% | VDD 0.035%, VSS 0.058% in place | VDD 0.425%, VSS 0.451% |
| static IR drop at 1.25 x full load | 2% per rail | | VDD 0.575%, VSS 0.636%, both levels added (`make lp-power-report`) |
| current per supply tap | | | 6.8 to 36.9 mA, 46.1 mA at most at 1.25 x full load; 144.7 mA a rail (`make lp-tap-current`) |
| testbench coverage | 90% lines and branches | 99.7% and 99.5% | 99.0% and 98.9% |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30 and 16 of 20 | 26 of 30 and 17 of 20 |
| `ID` read | 0x484D0201 OKAY | | every read in testbench runs `registers` and `resets` |

### Release 2.2

Release 2.2's figures come from run rel22-2 (`make -k release-2.2 bist-handoff-all` on a clean
clone of commit 0bdb66a, `build/bist/signoff/hma_chan` and `hma_top`; run rel22-1 on 771f27d
gave the same figures) and the runs that a row names;
`runs/release22.rst` holds them with their causes. The partition's layout is that of run
bist-work-1 (DEF SHA-256 39fcfd77d610), and the top's is new (5072b2b5c803).

| target | limit or goal | partition `hma_chan`, release 2.2 | top `hma_top`, release 2.2 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at the release bars | **FAIL**, 29 passed; coverage and mutants open (`tb/pending`) | **FAIL**, 28 passed; coverage, mutants and the partition view's minimum period open (`tb/pending`), and levels on the partition's run |
| full-load power at 115 MHz | partition <= 31.25 mW, top <= 177.2 mW (goals), full load without the pass-through <= 166.0 mW | 30.47 mW on its own testbench (goal passed), 30.29 mW in place | 174.01 mW with the pass-through (goal passed); 163.28 mW without it, against 162.74 mW at release 2.1 (+0.3%) |
| idle and two-channel power | <= 15%, <= 65% of full load | | idle 8.8%, two-channel 62.4% (`make bist-power-ratios`) |
| static IR drop at 1.25 x full load | 2% per rail | | VDD 0.599%, VSS 0.553%, both levels added |
| current per supply tap at full load | | | 145.0 mA a rail (`make bist-tap-current`) |
| power during a memory test | measured | 45.43 mW in place | 239.72 mW (`make bist-test-power`, run bist-test-power-2) |
| static IR drop at 1.25 x test power | 2% per rail, both levels added | VDD 0.048%, VSS 0.057% | VDD 0.663%, VSS 0.609% in all |
| current per supply tap during a test | | | 9.8 to 50.2 mA, 62.8 mA at most at 1.25 x; 199.8 mA a rail |
| clock periods | `core_clk` 8.6956 ns, `lite_clk` 17.3912 ns | 8.6956 ns (goal passed) | both goals passed; the partition view's minimum period 8.715 ns fails `slack` by 0.0195 ns |
| setup slack, slow corner, 5% OCV | >= 0 | +0.086 ns (SRAM read into bank 3's read data register) | +0.204 ns |
| flat timing across the hierarchy | >= 0 in both modes at both corners | | func slow: setup **-0.013 ns** inside `u_chan3` (`residual_step` into a bank's `read_term`, 29 cells of logic), hold +0.236 ns (`make bist-flat-timing`) |
| placed setup, slow corner | within 5% of the period | +0.003 ns at 54.4% (bist-place-chan) | |
| hold slack, fast corner | >= 0; partition >= 0.1 ns | +0.092 ns, **missed** in three attempts (best +0.097 ns) | +0.118 ns |
| static IR drop at full load | 0.4% / 1.2% | VDD 0.044%, VSS 0.059% | VDD 0.444%, VSS 0.397% |
| memory test run time | < 100,000 core cycles | 40,990 cycles (`hma_chan_mbist_tb` start) | 41,015 cycles (`hma_mbist_tb` clean); 40,996 to 41,030 from the tester's write (`make bist-program`) |
| injected faults located | every fault of the list | | 25 of 25 listed faults with SRAM, port, element and address; a coupling between two bits of a word that are not neighbours is missed, as specified (`make bist-faults`) |
| planted faults | each fails a passing test | both fail `make bist-faults` (`faults` PASS) | as the partition |
| core resets against the AXI4-Lite slave | outputs only at `lite_clk` edges; SLVERR and 0 for an item taken after the fall or served after it | | 152 falls over a lite period and 34 around a read's serve pass (`make bist-lite-reset`); both failed on the RTL before the mend (bist-lite-reset-before-1); the top testbench's output assertion passes in all 16 runs and at gate level |
| outline, pins, pin order, partition and SRAM places, supply taps | release 1.0's | equal (`make bist-dropin`) | equal (`make bist-dropin`) |
| release ties | one a bit with an abutting open spare | | 16 of 16, giving 0x0202 (`make bist-spares`) |
| DRC and LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass |
| testbench coverage | 90% lines and branches | 92.1% and 88.4% by the locked testbench (release bars); 98.8% and 97.9% with the memory test bench (nonrelease-chan-1) | 89.5% and 88.0% by the locked testbench; 98.1% and 97.6% with the memory test benches (nonrelease-top-1, before the lite slave's mend) |
| mutants caught | 85% of 30, 70% of 20 | 20 of 30 and 12 of 20 by the locked testbench; 25 of 30 and 17 of 20 with the memory test bench (nonrelease-chan-1) | 20 of 30 and 13 of 20 by the locked testbench; 22 of 30 and 17 of 20 with the memory test benches (nonrelease-top-1, before the mend) |
| cells | estimate 17,000 / 13,000 | 19,943 synthesized | 20,168 own cells synthesized |
| `ID` read | 0x484D0202 OKAY | | every read in testbench runs `registers` and `resets`, and the tester's program |
| project checks | pass, with their negative cases | scan shift through every chain, four-state reset run, floorplan and taps: PASS | scan, four-state reset, latency, coverage wrap, lane, taps, power ratios, tap current, pin order, hand-off SDC with its clock periods and hand-off Liberty: PASS; flat timing FAIL (above); every negative case PASS, the hand-off SDC's period read-back among them; the hand-off folder holds 24 files (`make bist-handoff-all`) |

## Size

The plan estimated about 81,000 cells: 17,000 in each partition and 13,000 in the top. The
corrected planned size, as placed in run release-3, is 4 x 22,688 + 26,715 = 117,467 cells,
buffers, clock tree and the top's pass-through repeaters included (4 x 18,729 + 18,311 =
93,227 as synthesized). `POLY_ORDER` is 1, the order nearest the estimate: the partition
synthesized to 18,504 cells at order 1, 22,341 at order 2 and 25,892 at order 3. Of the cells at
order 2, the refit engine with its floating-point units takes about 10,950, the background
evaluator 5,080, the partition's own registers and weighting 3,290 and the four banks 2,450. The
top's own logic is larger than planned in its configuration copies and read-back (about 4,100
cells), the CORDIC (4,400), the readout skid buffer (2,500 to 2,900), the per-channel scatter
registers (2,500) and the coverage banks (1,700). The figures and their runs are in
runs/synthesis.rst. The design is neither padded nor cut to come nearer the estimate.

## Closed, open and not run

Release 2.2: the specification of the memory test and its review (cases R10 to R13 and M1 to
M14), the model's register-level behaviour, the RTL, the memory test benches, the injected
faults, the tester's program, both levels' layouts with their power goals, the drop-in, the
release ties, the AXI4-Lite slave's behaviour in a core reset with its bench, the top's reset
constraints and the hand-off SDC from each release's own constraints are done. Open or not run
for release 2.2:

- Coverage and mutants at the release bars (`tb/pending`): only the locked testbenches count
  there, and they never start a test. At the partition's release run (rel22-2) the locked
  testbench alone reached 92.1% of lines and 88.4% of branches and caught 20 of 30 mutants and
  12 of 20 in control logic, and at the top's 89.5%, 88.0%, 20 of 30 and 13 of 20; with the
  memory test bench at the ordinary bars (run nonrelease-chan-1) the partition reached 98.8%,
  97.9%, 25 of 30 and 17 of 20. The five survivors there are four in release 2.1's refit,
  background and divider code and the memory test's clock gate held open, which no port shows.
- The partition's hold target of at least 0.1 ns: +0.097 ns on the first layout (whose power
  was over its goal), +0.092 ns on the layout kept, +0.048 ns with a wider repair margin
  (`runs/release22.rst`). The sign-off bar of 0 is met.
- The `*_BIST_EN` rule rests on an assertion at every macro in the RTL runs. Static timing
  can't check it, and the netlists carry no assertion. The top's gate-level runs, which simulate
  the partitions by their RTL, pass 22 of 22 with it (rel22-2).
- Flat timing across the hierarchy misses by 0.013 ns at the slow corner in the partition's
  weighting path (`u_background.residual_step` into a bank's `read_term`), which release 2.1
  met at +0.035 ns. Flat timing reads the partition's paths with the layout tool's
  extraction, about 0.4 ns slower than its own sign-off.
- The partition's timing view gives a minimum period 0.0195 ns over the period
  (`hma_top-bist:slack:...` in `tb/pending`), from the SRAM read path, on which the buf_4 tree
  reaches the SRAM's clock pin later than its read data register.
- The test detects neither a fault at a macro's functional pins nor one in its input stage
  behind them (review case M3), and no functional pattern that reaches every word is defined
  for production test. A state coupling between bits of one word that are not neighbours is
  missed (one case of `make bist-faults`).
- A partition whose controller never finishes is reported as failed in all four SRAMs, which no
  bench exercises. Release 2.1's bank review bench was not run on release 2.2's bank, whose
  sweep starts a cycle later and which has new ports.
- Release 2.2 is not signed off, so its layouts are not among the released ones, and `make
  signoff` and `make handoff` do not build it yet.
- The AXI4-Lite bench `hma_lite_reset_tb` assumes the serve edge H + 6, which the ports do not
  show, leaves a 2 ns window after each lite edge unjudged, and was not run at gate level or
  from random starts in `make`. Writes served at the fall, lite resets together with a core
  reset, and a fall exactly on a lite edge are not covered (`tb/README.rst`).
- Read back at the slow corner with the new hand-off SDC, the partition's functional file gives
  a worst setup slack of -0.033 ns on the same SRAM read path as the view's minimum period; the
  read-back judges gaps and clock periods, not slack.

Release 2.1: the power budget with its review (cases P1 to P22), the write coalescing, both
levels' layouts and sign-off configurations with their power goals, the strict latency bound
and the bank's write schedule with their negative runs, flat timing in both modes at both
corners, the partition's hold of at least 0.1 ns, the drop-in and release tie checks, and
release 1.0's project checks on release 2.1's layouts are closed. Open or not run for release
2.1:

- The channel maps have no latency left: a term reaches their SRAMs at 20 of 20 cycles. A
  later stage in the channel path must lower the skip limit with it (review case P16).
- The measure was judged at placement on timing alone during closure. The placed netlist's
  power was measured afterwards (`make placed-power`, run placed-power-2): 25.46 mW against
  release 2.0's 46.42 mW a partition without a clock tree. On the routed netlists the same
  method reads within 0.4% of the sign-off command's figure (`runs/release21.rst`).
- The clock tree of release 2.1's layouts draws 16.2 mW less than release 2.0's, which no
  measure asked for. `make tree-compare` shows it to be the tree builder's choice of cell
  sizes on each placement (small cells on release 2.1's, large ones on release 2.0's under the
  same skew bound), open to release 2.0 as well, and not a result of coalescing (run tree-1).
- A skip count shifted in as 6 allows seven skips in a bank's first run after `test_mode`, and
  7 allows six (review case P10). The integration notes require a core reset after
  `test_mode`, and `make lp-test-mode-reset` shows the bound held from 12 random starts with
  that reset. The count also clears itself on the first cycle without a skip, so the test
  passes a bank whose reset leaves the count alone as well; the reset is needed for the sums
  held back and the maps, not for the bound.
- The kit's extra DRC rules ran on release 2.1's top GDS at the ordinary bars (`make
  lp-drc-extra`, run drc-extra-lp-1, 3,363 s): 862 rules, 0 markers counted. The deck's own
  file `extra5.lyrdb` holds two `M4.d` markers 0.4 to 0.6 um inside the black box `u_chan2`, at
  the via stacks of its pins `sc_addr[31:32]` and `sc_weight[3:4]`, of the kind seen on release
  1.2's top (`runs/metal.rst`); the partition's own run with the extra rules (drc-chan-lp-1)
  found no marker. The density rules were not run on either level, since no fill is inserted,
  and the SRAM's own cycle time stays unchecked.
- In Verilator (`make lp-benches-verilator`) release 2.1's three new benches repeat the
  simulator's result lines, but for the write latency bench's count of clear and sweep writes,
  which follows the start state. In two states their checks for unknown values can't fire, so
  those rest on the simulator's runs alone.

Release 2.0: the timing budget at 8.6956 ns with its review (cases T1 to T11 of
`doc/design_review.rst`), the RTL changes that closure called for, both levels' layouts and
sign-off configurations, flat timing in both modes at both corners, the drop-in check against
release 1.0, the release ties with their spares, and release 1.0's project checks with their
negative cases on release 2.0's layouts are closed. Open or not run for release 2.0:

- Nothing checks the SRAM's own cycle time at 8.6956 ns. Its Liberty view gives no minimum
  period and the kit no cycle time, while the derated access takes 90% of the period (review
  case T8).
- The kit's extra DRC rules and the density rules have not been run on release 2.0's top; the
  partition's release run leaves the extra rules out as well (above 10,000 cells).
- Flat timing reads each level's parasitics as the layout flow extracts them, which puts long
  datapaths about 0.4 ns slower than the sign-off command's own extraction. The partition was
  closed to that margin rather than to the sign-off figure (`runs/release2.rst`).
- The RTL files of `rtl/release-2.0/` are whole copies of their release 1.0 namesakes with
  the changes in them, so a later fix to a shared line must be made in both.

Release 1.2: the metal-only stage with its request checks and negative cases, the change's
sign-off configuration with its `[frozen]` table, layers and goals, the project's checks on its
layout with their negative cases, the release tie check that takes either tie of a pair, the
check that releases 1.0 and 1.1 rebuild to their DEFs, the hand-off views with their
comparison to release 1.1's, and the review cases E9 to E15 (`doc/design_review.rst`) are
closed. So is the first open item of release 1.1, the metal-only change that had a procedure
but no flow step.

Release 1.2's goals now count cells of the netlist, as the sign-off command does, and its run
is judged like every other level's, on SIGNOFF PASS alone. Nothing stands in `signoff/pending`
as the command's fault.

Open, and listed in `doc/integration.rst`, section Open items:

- From release 1.1: the changed-cone step cannot run again on the released layouts without new
  names for its cells, and the ECO dropped one hold buffer on the read data, whose hold stays
  at +0.217 ns.
- The goals of release 1.2 hold the number of changed bits (2) as a constant, so a change to
  another release number must set them again.

The kit's extra DRC rules ran once on release 1.2's top GDS at the ordinary bars (run
drc-extra-1, `make drc-extra`, 2,521 s within its cap of four hours): 862 rules, and the
sign-off command counted 0 markers, so none is listed as open (`runs/metal.rst`, section Extra
DRC rules on the top). Not run on release 1.2's GDS, as on the earlier tops: the density rules. Not tried: keeping
the moved nets' old Metal3 wires, which might have left Via2 and Metal3 unchanged.

Release 1.1: the register `ID`, its patches, the ECO stage, its sign-off configuration with
the `[frozen]` table and the goal on added cells, the project's checks on the ECO layout with
their negative cases, the check of the spare ties (`make eco-spares`), the hand-off views and
the review cases E1 to E8 are closed.

The rest of this section is release 1.0's.

Closed for this release: the partition's release bar for mutants, with its own testbench
(`tb/README.rst`, section Partition testbench, and `runs/release.rst`); the current of each
supply tap (`make tap-current`); and, in the work recorded in `runs/closure.rst`, the outline
goals, the top's hierarchy check, the reset distribution, the partition pins beside the
coverage banks, flat timing in both modes at both corners, the disabled channels' power, the
coverage wrap and the hand-off views with their checks (`doc/integration.rst`).

Open: nothing is listed as open.

Not run, or run only in part:

- The kit's extra DRC rules on release 1.0's top, which the sign-off command leaves out at a
  release above 10,000 cells. The partition's run at the ordinary bars on the same layout
  (signoff-chan-14) ran them, with 0 markers. They were run once on release 1.2's top (above).
- Metal fill: none is inserted at either level. The kit's density rules were run on the
  partition's GDS (`make density-report`), which misses the minimum densities as expected
  without fill; on the top's GDS the same run had not finished after 90 minutes and was
  stopped (`doc/integration.rst`, section Metal fill and density).
- The sign-off command's `faults`, `frozen` and `rebuilt` checks do not apply: no fault,
  frozen view or rebuilt view is listed.
- The coverage wrap run counts for neither coverage nor the mutant check, since it reaches
  inside the SRAM model.
- Power with glitches: activity comes from simulation without cell delays.
- `POLY_ORDER` 2 and 3 were not run through the partition testbench; its generator writes
  their command files.

RTL freeze is declared at commit 0e3e1a3. One RTL change followed, with the reason that a
report gave: commit 8046f19 gives the CORDIC's stage directions scalar names, since the
sign-off rtl check paired the unpacked array's registers wrongly (45 registers,
runs/layout_top.rst); it changes no logic, and the bench passes unchanged.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and their rules
- `doc/integration.rst`: notes for chip integration: views, clocks, resets, modes, scan
  chains, pins, power, fill and what is open
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and
  a record of each run that decided something; runs/metal.rst records release 1.2's metal-only
  change, runs/eco.rst release 1.1's ECO,
  runs/release.rst release 1.0 and runs/closure.rst the closure work before it; runs/release2.rst
  records release 2.0's trials and sign-off
- `doc/budget_2.0.rst`: release 2.0's timing budget at 8.6956 ns and its closure
- `doc/power_budget_2.1.rst`: release 2.1's power budget; `runs/release21.rst` records its
  trials and sign-off, and `runs/power_breakdown_2.0.tsv` (generated) release 2.0's full load by
  unit and class
- `rtl/release-2.1/`: release 2.1's RTL files that replace their namesakes in `rtl/release-2.0/`
  and `rtl/`; `eco/release-2.1/` holds its patches on top of release 2.0's
- `rtl/release-2.0/`: release 2.0's RTL files that replace their namesakes in `rtl/`, each
  whole; `eco/release-2.0/` holds release 2.0's patches to the model, cases and testbench
- `eco/`: release 1.1's patches to the RTL, model, cases and testbench, and in
  `eco/release-1.2/` release 1.2's, which go on top of them
- `tb/README.rst`: the testbenches' runs and what they leave out

## Building and testing

The build needs the IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`), OpenROAD-flow-scripts'
`flow` folder under `$FLOW_HOME` (default `/opt/orfs/flow`, for its IHP SG13G2 platform files),
and on `PATH` the sign-off command, the four tools that `tools/README.rst` names, OpenROAD,
KLayout and Verilator. Python 3 needs NumPy and pytest, which `.ci/run` installs when they are
missing. From a clean checkout:

    bash .ci/run       # the test command, about 25 minutes
    make test          # the model's and the project scripts' tests alone, about 2 minutes
    make signoff       # every release, rebuilt and signed off
    make handoff       # the hand-off views of every release

The test command is `bash .ci/run`. It runs the model tests, both levels' testbenches with
coverage and mutants, the patches of releases 1.1, 1.2, 2.0, 2.1 and 2.2 (which must apply
exactly) with their model tests and testbenches, release 2.0's and release 2.2's partitions
through placement with their early sign-off, release 2.2's core reset bench, release 2.2's
memory test benches with two faults that each must fail them, the partition's flow through
placement with its checks and equivalence, the early sign-off of both levels, and the top's
placement with the spine lane's track count and the sign-off supply taps against the
floorplan's. It uses eight threads (`CI_THREADS` sets another count) and ends with a line `N
passed, M failed`. The sign-off command compares the project's locked files with the
specification's copy only where that copy lies beside the checkout; elsewhere its `lock` check
reports N/A.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command
on each, whole and at the release bars (`--release`), then the project's own checks, the
power runs and the power report, and the negative cases. It then builds release 1.1 from
release 1.0's routed top (`eco-src`, `eco-synth`, `eco-cones`, `eco-route`) and release 1.2
from release 1.1's (`metal-src`, `metal-synth`, `metal-route`), checks that the layouts of
releases 1.0, 1.1 and 1.2 are the released ones (`layouts-identical`, against
`runs/released_layouts.txt`), and signs off both changes at the release bars, each followed by
the same checks on its layout with their negative cases. `make handoff` collects the hand-off
views of each release: release 1.0's in `build/handoff/`, release 1.1's in
`build/handoff/release-1.1/` and release 1.2's in `build/handoff/release-1.2/`, with a
file-by-file comparison of the last two (`compare.txt`).

The hand-off views of a level are its GDS, LEF, Liberty and SPEF per corner, netlist, SDC,
and the pass-through pin order. On this machine (15 cores) the two commands took about
160 minutes together for releases 1.0 to 1.2 (run release-7); release 2.0 adds about 90 minutes (`make release-2.0` with the released layouts' rebuild, run release-8).
The main targets by stage are `synth-chan`,
`floorplan-chan`, `place-chan`, `cts-chan`, `route-chan`, `gds-chan`, `views-chan` for the
partition and `synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `gds-top`,
`views-top` for the top. Results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes. `THREADS` sets the thread count of every step
(default 4; the layouts of releases 1.0 to 1.2 were made with 4). Release 2.0's stages take
theirs from `R2_THREADS` instead (default 8, with which its layouts were made); with another
count the layouts need not repeat.

Each release's sign-off runs by a target of its own: `signoff-chan` (the partition),
`signoff-top` (release 1.0's top), `signoff-eco` (release 1.1's) and `signoff-metal`
(release 1.2's). The metal-only stage takes the release number as `METAL_NUMBER` (for example
`make metal-route METAL_NUMBER=0x0103`, in a build folder of its own), and
`make metal-src` refuses a number that the patched RTL does not hold.

Release 2.0 builds in `build/fast` by release 1.0's stages: `make r2-TARGET` runs any of the
targets above for release 2.0 (`r2-route-chan`, `r2-gds-top`, `r2-signoff-chan`,
`r2-flat-timing` and so on), with release 2.0's RTL, constraints and sign-off configurations.
`make release-2.0` signs off both levels of release 2.0 at the release bars and runs every
project check on its layouts with their negative cases, the release tie check (`r2-spares`)
and the drop-in check against release 1.0 (`r2-dropin`); `make r2-handoff-all` collects its
views and power report in `build/fast/handoff/`. `make signoff` and `make handoff` include
release 2.0; with `WITHOUT_R2` set to any value they leave it out and cover the released
layouts alone. `make r2-class-slack` reports the worst setup slack of each class of path on
both levels. `make r2-function`, which continuous integration runs, applies release 2.0's
patches and runs the patched model's tests and both testbenches at 115 MHz through the
sign-off command's `lock`, `design` and `bench` checks alone, so each of its two runs ends
`SIGNOFF PARTIAL`, which is its expected result.

Release 2.1 builds the same way in `build/lp`: `make lp-TARGET` runs any target for release
2.1 with release 2.1's RTL (release 2.0's constraints) and the configurations `hma_chan-lp` and
`hma_top-lp`, with eight threads (`LP_THREADS`). `make release-2.1` signs off both levels at the
release bars and runs every project check on its layouts, the release ties (`lp-spares`), the
drop-in (`lp-dropin`), the strict latency bound (`lp-write-latency`) and the bank's write
schedule against a model (`lp-bank-review`), each with its negative case (`lp-spares-test`,
`lp-dropin-test`, `lp-write-latency-negative`, `lp-bank-review-negative`). The last two read
the RTL folders directly and take no `lp-` prefix of the stage kind. Release 2.1's stages run
with `LP_THREADS` (8) whatever `THREADS` says, since its layouts repeat only with that count;
on a smaller machine they still run, only more slowly. `make release-2.1` takes about 90 minutes
on this machine, with the released layouts' rebuild that its drop-in check needs (5,544 s in
run release-10, beside two other release runs). `make lp-handoff-all`
collects its views and power report in `build/lp/handoff/`, with `power_compare.rst`, release
2.1's full load against release 2.0's by unit and class (`make lp-power-compare`).
`make lp-bank-counts` and `make lp-power-breakdown` give the power budget's counts and
breakdown. `make lp-benches-verilator` runs the write latency, bank review and bank counts
benches in Verilator after their runs in the simulator and compares their result lines with
those runs' logs (negative case `lp-benches-verilator-negative`). `make lp-test-mode-reset`
runs the write latency bench from 12 random register states of `hma_top`, each followed by a
core reset alone, as after `test_mode` (negative case `lp-test-mode-reset-negative`).
`make placed-power` measures release 2.0's and release 2.1's partition placed and routed, from
gate-level activity of its own bench (negative case `placed-power-test`, about two minutes),
and `make tree-compare` builds both placed partitions' clock trees again to compare the cells
that the tree builder picks. `make lp-drc-extra` runs the kit's extra DRC rules on release
2.1's top, as `make drc-extra` does on release 1.2's (below). None of these is part of `make
signoff`.
`make signoff` and `make handoff` include release 2.1 unless `WITHOUT_LP` is set;
`make lp-function` is continuous integration's step for it, and ends `SIGNOFF PARTIAL`.

Release 2.2 builds the same way in `build/bist`: `make bist-TARGET` runs any target for it, and
`make release-2.2` signs both levels off at the release bars with every project check on its
layouts, the release ties (`bist-spares`), the drop-in (`bist-dropin`) and the strict latency
bound (`bist-write-latency`), each with its negative case. `make bist-faults` runs the injected
faults of the memory test on the RTL (the planted faults of both configurations use it),
`make bist-program` replays the tester's program `tests/cases/mbist_program.txt` (written by
`tests/gen_mbist_program.py`; negative case `bist-program-negative`), and `make
bist-test-power` measures both levels' power during a test with the static drop at 1.25 times
that power and the current of each supply tap (negative case `bist-test-power-test`). `make
bist-lite-reset` puts core resets against the AXI4-Lite slave at 152 points of a lite period
and 34 points of a register read (`hma_lite_reset_tb`, `tb/README.rst`). `make bist-benches` runs
the memory test benches that both sign-off configurations list as extra benches (`hma_mbist_tb`
clean, refusals, meet, resets and scan, `hma_chan_mbist_tb` start and ignored), which the
sign-off command runs only for coverage and mutants. Its negative case `bist-benches-negative`
applies two faults of the memory test controller (`tests/faults/bist_done_pass.patch`, a test
that ends after its first pass, and `tests/faults/bist_enable_idle.patch`, `BIST_EN` left high
after a test) to copies of the project, each of which must fail both benches. `make
bist-function`, `make bist-lite-reset` and `make bist-benches-negative` are continuous
integration's steps for release 2.2, in place of release 2.1's function step; the first ends
`SIGNOFF PARTIAL`. `make signoff` and `make handoff` do not include release 2.2
yet.

The project's own checks, beside the sign-off command, all run in `make signoff`:

| target | what it checks | negative case |
|---|---|---|
| `scan-chan`, `scan-top` | scan shift through every chain of the final netlists | `scan-negative` |
| `xreset` | the four-state reset run of the partition's final netlist | `xreset-negative` |
| `latency` | sample input to SRAM write, at most 20 cycles | `latency-negative` |
| `coverage-wrap` | the coverage banks' wrap and overflow flag, by a directed run | `coverage-wrap-negative` |
| `checks-chan` | the partition's floorplan and scan rules | inside the target |
| `lane-top` | the spine lane's tracks against its wires, and global-route overflow | `lane-top-test` |
| `taps-top` | the sign-off supply taps against the floorplan's | `taps-top-test` |
| `flat-timing` | setup, hold, insertion delay and skew across the hierarchy, both modes and corners | `flat-timing-negative` |
| `signoff-power` | the idle and two-channel ratios, from the power runs of both levels | `power-ratios-test` |
| `power-macro` | the partition's power at the top against its full-load run in place | `power-macro-test` |
| `tap-current` | the current of each supply tap, which must add up to the rail's | `tap-current-test` |
| `pin-order-check` | the committed pass-through pin order against the routed layout | `pin-order-check-test` |
| `handoff-sdc-check` | the hand-off SDC read back with the hand-off netlist and SPEF, and its clock periods against the constraint files of the build | `handoff-sdc-test`; for releases 2.0 to 2.2 also `r2-`, `lp-` and `bist-handoff-sdc-period-test` |
| `handoff-lib-check` | the top's Liberty against the routed top's own timing | `handoff-lib-test` |
| `layouts-identical` | the rebuilt layouts of releases 1.0 to 2.1 against their released DEF hashes (`runs/released_layouts.txt`) | `layouts-identical-test` |
| `eco-spares`, `metal-spares` | the release ties: one driver a bit with one load, an open spare of the other value abutting it, the drivers giving the release number | `eco-spares-test`, `metal-spares-test` |
| `metal-route` | the metal-only stage itself: a request that needs a change below the metal layers stops it | `metal-negative` |

The checks of the two changes' layouts are release 1.0's, run with each layout's paths:
`eco-checks` and `eco-negative` on release 1.1, `metal-checks` and `metal-checks-negative`
on release 1.2.

`make drc-extra` runs the kit's extra DRC rules, which the release runs leave out above
10,000 cells, on release 1.2's top GDS at the ordinary bars. It runs the sign-off command's
`drc` check alone with a copy of release 1.2's configuration that keeps those rules in
(`build/signoff/hma_top_metal_extra-config/`), after the partition's sign-off run that the
check reads, so run it after `make signoff`. It is capped at four hours (`DRC_EXTRA_CAP`),
took 2,521 s on this machine (run drc-extra-1), and fails on any marker or at the cap.

`make signoff-negative` runs release 1.0's negative cases alone. Reports without a verdict of their own:
`make reset-report` (the reset tree's stages, slew, recovery and removal), `make power-report`
(every power case and the drop at 1.25 times full load), `make pin-summary` (pins by edge),
`make pin-order-doc`, which writes `doc/pins/` from the routed top, `make density-report`
(the kit's density rules on each level's GDS, which takes over an hour for the top), `make
eco-paths` and `make metal-paths` (worst paths before and after each change), `make
metal-wires` (the moved nets' wires by layer and the masks changed) and `make metal-coupling`
(the moved nets' coupling before and after).

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), configured in
`signoff/`, which judges every level; the project does not check its checks. Where the
command is seen to be wrong for this design, the item stands in `signoff/pending` with a
reason that starts with `tool:`, and a project check stands in. No such item is open. Synthesis,
layout, simulation and equivalence checking are described in `tools/README.rst`, with their
versions and which tool runs each step. The rest is open software: OpenROAD (timing reports,
pictures), KLayout (GDS merge and picture), Verilator, Python 3 with NumPy and pytest, and the
IHP SG13G2 process kit under `$PDK_ROOT`.
