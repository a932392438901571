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

The design is **not signed off**. What is still open stands in `signoff/pending` and
`tb/pending`, and in the table below.

## Targets and results

Each figure names the run that made it; run names are those of `runs/runs.csv`, and
sign-off figures come from the `signoff` command. SRAM timing and power rest on the kit's
Liberty views of the macro; SRAM power comes from its typical view and is an estimate.

| target | limit | partition `hma_chan` | top `hma_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** (signoff-chan-6, commit 6f9f3b6) | not signed off: setup and rtl open (route-top-5, commit 0b7cfbf) |
| setup slack, slow corner, 5% OCV | >= 0 | +0.968 ns (signoff-chan-6) | -0.125 ns at `u_chan0/rst_n`, one endpoint (sign-off `--only`, 0b7cfbf) |
| hold slack, fast corner | >= 0 | +0.040 ns (signoff-chan-6) | +0.093 ns, flow's extraction (route-top-5, 0b7cfbf) |
| flat timing across the hierarchy | >= 0 | setup +0.126 ns, hold +0.065 ns (`make flat-timing`, commit 324ed9c, partition before the outline change) | |
| throughput | 1 sample a cycle | 1.000 (bench workload, commit 6f9f3b6) | |
| sample input to SRAM write | <= 20 cycles | 15 (partition banks), 12 (coverage) (`make latency`, commit d84047b) | |
| cells (estimate) | 17,000 / 13,000 | 18,729 at `POLY_ORDER` 1 (signoff-chan-6) | 18,260 own cells (`make synth-top`, commit 1e0dc91) |
| SRAMs | 20 | 4 per partition | 4 coverage, 20 in all |
| utilization, routed | 53% | 53.3% (signoff-chan-6) | |
| plain channels between partitions | <= 30 um | | 29.82 um (route-top-5) |
| static IR drop at full-load power | 0.4% / 1.2% | 0.024% (signoff-chan-6) | VDD 0.33%, VSS 0.46% (sign-off `--only`, 0b7cfbf) |
| spine lane global-route overflow | none | | 0 in the lane, 4 edges elsewhere (route-top-5, 0b7cfbf) |
| DRC and LVS | clean | 0 markers, LVS pass (signoff-chan-6) | DRC 0 markers (0b7cfbf); LVS not finished |
| idle power | <= 15% of full load | | 5.0% (runs/power.rst, commit 89a0257) |
| two-channel power | <= 65% of full load | | 61.6% (runs/power.rst, commit 89a0257) |
| testbench coverage | 90% lines and branches | 98.6% and 98.6% (function run, commit 750cb63) | |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 (commit ec0d7d5) | 27 of 30, 19 of 20 (commit 77bb266) |

The top's figures were taken with the partition of the earlier outline (1460.16 x 1954.26 um).
On the final partition (1460.16 x 1855.98 um) the top routes with no lane overflow and zero
router violations (route-top-5, flow figures only), but its whole sign-off has not been run
again, and the power figures also rest on the earlier partition layout.

RTL freeze is declared at commit 0e3e1a3, the last RTL change. At freeze the partition
holds 373,032 um2 of cells and 1,056,669 um2 of SRAM, which 53% utilization puts in a core of
1450.56 x 1848.42 um (die 1460.16 x 1855.98 um); the top's die is then 3940.80 x 3764.88 um.
Later RTL changes need a reason from a report, a review or a failing test.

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
sign-off of both levels, and the top's placement with the spine lane's track count. It ends
with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command
and the project's own checks; `make handoff` collects the hand-off views of both levels (GDS,
LEF, Liberty and SPEF per corner, netlist, SDC, and the pass-through pin order) in
`build/handoff/`. Its power step still takes only the top's runs, so it fails until it is given
the partition's three power runs as `runs/power.rst` describes. The main targets by stage are `synth-chan`, `floorplan-chan`,
`place-chan`, `cts-chan`, `route-chan`, `gds-chan`, `views-chan` for the partition and
`synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `gds-top` for the top.
Results go to `build/`, which may be a link to a cache folder. `THREADS` sets the thread count
of every step (default 4).

The project's own checks, beside the sign-off command, are `make scan-chan scan-top` (scan
shift through every chain), `make xreset` (four-state reset run), `make latency` (sample input
to SRAM write), `make checks-chan` (floorplan and scan rules), `make lane-top` (spine lane
tracks against wires) and `make power-ratios` (idle and two-channel power against full load).

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), configured in
`signoff/`, which judges every level. Synthesis, layout, simulation and equivalence checking
are described in `tools/README.rst`, with their versions and which tool runs each step. The
rest is open software: OpenROAD (timing reports, pictures), KLayout (GDS merge), Verilator,
Python 3 with NumPy and pytest, and the IHP SG13G2 process kit under `$PDK_ROOT`.
