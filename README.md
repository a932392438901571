# Gaillardia-HMA

Gaillardia-HMA is the haze map accumulator of an unpatterned-wafer scanner's processing ASIC,
built in IHP SG13G2 at 103 MHz. It takes one haze sample per core cycle, turns its polar
position into a pixel of a 64 x 64 wafer map with bilinear weights, adds the weights into a
coverage map and, for each of four detector channels, adds the haze less a radial background
into that channel's map. The background polynomial is refitted by recursive least squares at
the end of every spiral ring. Finished maps leave over AXI4-Stream and are cleared as they are
read, configuration sits behind AXI4-Lite, and the block carries a 192-bit bus of its
neighbours through two pipeline stages on its own clock.

The top level `hma_top` holds four copies of the hardened partition `hma_chan`, one per channel,
and 20 two-port 1024 x 32 SRAMs in all (four in each partition, four for coverage).

![Routed top level: four partitions around the spine](doc/layout_top.png)

Both levels end **SIGNOFF PASS** in the sign-off command's whole run: the partition in runs
signoff-chan-7 and signoff-chan-8, the top in signoff-top-6 (commit 06c093b, on a clean clone
after `make signoff`). `make signoff` on a clean clone of commit 8ae4d8c then rebuilt both
levels and passed as a whole: both sign-off runs, the own checks and the power ratios
(run release-1), and `make signoff-negative` passed on commit 8acd60e. What the testbench leaves out stands in `tb/pending`, and the weak
points found so far are listed below the table.

## Targets and results

Each figure names the run that made it; run names are those of `runs/runs.csv`, and
sign-off figures come from the `signoff` command. SRAM timing and power rest on the kit's
Liberty views of the macro; SRAM power comes from its typical view and is an estimate.

| target | limit | partition `hma_chan` | top `hma_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** (signoff-chan-8, commit 06c093b) | **PASS** (signoff-top-6, commit 06c093b) |
| setup slack, slow corner, 5% OCV | >= 0 | +0.968 ns (signoff-chan-8) | +0.663 ns (signoff-top-6) |
| hold slack, fast corner | >= 0 | +0.040 ns (signoff-chan-8) | +0.078 ns (signoff-top-6) |
| flat timing across the hierarchy | >= 0 | | setup +0.068 ns, hold +0.078 ns (`make flat-timing`, route-top-6, commit 273deae) |
| clock insertion delay and skew, slow corner | | latency 1.004 ns, skew 0.074 ns, port skew 0.047 ns (signoff-chan-8) | top's registers: 2.265 ns, 0.424 ns, 0.291 ns (signoff-top-6); across the hierarchy: core_clk 2.197 to 2.701 ns, spread 0.504 ns (`make flat-timing`, route-top-6) |
| throughput | 1 sample a cycle | 1.000 (bench workload, signoff-top-6) | |
| sample input to SRAM write | <= 20 cycles | 15 (partition banks), 12 (coverage) (`make latency`, commit d84047b) | |
| cells (estimate) | 17,000 / 13,000 | 18,729 at `POLY_ORDER` 1 (signoff-chan-8) | 18,224 own cells (signoff-top-6) |
| SRAMs | 20 | 4 per partition | 4 coverage, 20 in all |
| utilization, routed | 53% | 53.3% (signoff-chan-8) | 84.5% of the core with the partitions (signoff-top-6) |
| plain channels between partitions | <= 30 um | | 29.82 um (route-top-5) |
| static IR drop at full-load power | 0.4% / 1.2% | VDD 0.035%, VSS 0.051% (signoff-chan-8) | VDD 0.63%, VSS 0.52%, partitions at full load (signoff-top-6) |
| spine lane global-route overflow | none | | 0 in the lane, 5 edges elsewhere (route-top-6, commit cba50df) |
| DRC and LVS | clean | 0 markers, LVS pass (signoff-chan-8) | 0 markers, LVS pass (signoff-top-6) |
| idle power | <= 15% of full load | | 5.2% (runs/power.rst, commit 06c093b) |
| two-channel power | <= 65% of full load | | 61.9% (runs/power.rst, commit 06c093b) |
| testbench coverage | 90% lines and branches | 98.7% and 98.2% (signoff-chan-8) | 98.6% and 98.6% (signoff-top-6) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 with its extra bench; 25 of 30 by the top's bench alone (signoff-chan-8) | 26 of 30, 19 of 20 (signoff-top-6) |

Weak points, each described in `runs/layout_top.rst` or `tb/README.rst`:

- The synchronized core reset reaches its loads through a chain of about 45 repair buffers in
  series (7.7 ns in flat timing); recovery is met by 1.379 ns at the top (signoff-top-6), but
  a longer net would show it again.
- The top's DRC ran without the kit's extra rules, which the sign-off command leaves to the
  release run above 10,000 cells; density was not checked.
- The partition's mutant score by the top's bench alone is 25 of 30, under the 85% that binds
  at a release; the partition's extra bench brings it to 26.
- The power ratios combine each level's runs under the assumption that a disabled channel
  sees what a channel sees in the idle run (runs/power.rst).

RTL freeze is declared at commit 0e3e1a3. At freeze the partition holds 373,032 um2 of cells
and 1,056,669 um2 of SRAM, which 53% utilization puts in a core of 1450.56 x 1848.42 um (die
1460.16 x 1855.98 um); the top's die is then 3940.80 x 3764.88 um. One RTL change followed,
with the reason that a report gave: commit 8046f19 gives the CORDIC's stage directions scalar
names, since the sign-off rtl check paired the unpacked array's registers wrongly (45
registers, runs/layout_top.rst); it changes no logic, and the bench passes unchanged. Later
RTL changes need a reason from a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and their rules
- `doc/integration.rst`: notes for chip integration, including the pass-through pin order
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and
  a record of each run that decided something
- `tb/README.rst`: the testbench's runs and what they leave out

## Building and testing

The test command is `bash .ci/run`. It runs the model tests, the testbench with coverage and
mutants, the partition's flow through placement with its checks and equivalence, the early
sign-off of both levels, and the top's placement with the spine lane's track count and the
sign-off supply taps against the floorplan's. It ends
with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command
on each, whole, then the project's own checks, and the power ratios from both levels' three
runs; `make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty and SPEF
per corner, netlist, SDC, and the pass-through pin order) in `build/handoff/`. The main targets by stage are `synth-chan`, `floorplan-chan`,
`place-chan`, `cts-chan`, `route-chan`, `gds-chan`, `views-chan` for the partition and
`synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `gds-top` for the top.
Results go to `build/`, which may be a link to a cache folder. `THREADS` sets the thread count
of every step (default 4).

The project's own checks, beside the sign-off command, are `make scan-chan scan-top` (scan
shift through every chain), `make xreset` (four-state reset run), `make latency` (sample input
to SRAM write), `make checks-chan` (floorplan and scan rules), `make lane-top` (spine lane
tracks against wires), `make taps-top` (the sign-off supply sources against the floorplan's
taps), `make flat-timing` (setup, hold and each clock's insertion delay and skew across the
hierarchy) and `make power-ratios` (idle and two-channel power against full load). Their negative
cases, each of which must see its check fail on a bad input, are `scan-negative`,
`xreset-negative`, `latency-negative`, `lane-top-test`, `taps-top-test`,
`flat-timing-negative` and `power-ratios-test` (all in `make signoff-negative`, the last step
of `make signoff`); the floorplan and placement checks run theirs inside `checks-chan` and
`placed-checks-chan`.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), configured in
`signoff/`, which judges every level. Synthesis, layout, simulation and equivalence checking
are described in `tools/README.rst`, with their versions and which tool runs each step. The
rest is open software: OpenROAD (timing reports, pictures), KLayout (GDS merge), Verilator,
Python 3 with NumPy and pytest, and the IHP SG13G2 process kit under `$PDK_ROOT`.
