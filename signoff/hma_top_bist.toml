# hma_top release 2.2 sign-off configuration: release 2.1 with a memory built-in self-test, built in
# a folder of its own (make bist-signoff-top), with the top's limits
include = "signoff/hma_top.limits.toml"
name = "hma_top-bist"
design = "$top_design"

# core_clk and lite_clk come from one source, lite_clk divided by two with rising edges aligned
related_clocks = [["core_clk", "lite_clk"]]

# The die is 3.9 mm square, so every tool gets twice its usual time.
patience = 2

[vars]
build = "build"
# The memory test's power runs give the description of the test's bench (design_top_test.json)
top_design = "$build/src/design_top.json"
power_run = "test=workload"
power_from = "accumulate_start_ns"
power_to = "accumulate_end_ns"

# Goals of release 2.0, kept by releases 2.1 and 2.2: core_clk at 115 MHz and lite_clk at 57.5 MHz,
# divided from it
[[goal]]
figure = "period_core_clk_ns"
max = 8.6956

[[goal]]
figure = "period_lite_clk_ns"
max = 17.3912

# Goal of release 2.2: full-load power as the sign-off command measures the top at most 2% over
# release 2.1's (173.69 mW, run record-top-lp)
[[goal]]
figure = "power_mw"
max = 177.2

[files]
synth = "$build/hma_top/synth/hma_top.v"
def = "$build/hma_top/route/routed.def"
gds = "$build/hma_top/gds/hma_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hma_top_bist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hma_top_bist_shift.sdc"]

# The hardened partition, by the abstract and timing views of its routed layout, its GDS and
# its own sign-off run on that GDS, which the top's levels check and LVS both read
[[macro]]
name = "hma_chan"
lef = "$build/hma_top/chan/hma_chan.lef"
gds = "$build/hma_chan/gds/hma_chan.gds"
report = "$build/signoff/hma_chan/report.json"
lib = { slow = "$build/hma_top/chan/hma_chan_slow_1p08V_125C.lib", typical = "$build/hma_top/chan/hma_chan_typ_1p20V_25C.lib", fast = "$build/hma_top/chan/hma_chan_fast_1p32V_m40C.lib" }

# Scan ports in functional mode, where the flops' scan inputs are deselected: each chain's
# ports take the shift mode's share of their clock's period (10 ns in 50)
[[timing.port]]
name = ["scan_in[20]", "scan_out[20]"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_in[21]", "scan_out[21]"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after the first placement; the RTL ties scan_out low and leaves the top's scan_in unread"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are whole 32-bit words, and the interface ignores the two byte-offset bits of each address"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n", "pt_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous and enters two-stage synchronizers in its own clock domain and nothing else; the lite slave sees the core reset only through the core domain's synchronous-assertion synchronizer, so its readies and responses change on lite_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pt_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds every synchronized reset inactive, so core_rst_n and pt_rst_n reach only their synchronizers' asynchronous clears; lite_rst_n has no clear and enters its synchronizer as data alone"

# The top has about 28,000 cells, over the 10,000 above which the kit's extra rules are left
# to the release run; every run prints that they were left out.
[decks]
extra_rules = false

# Supply taps: five per rail on the outermost TopMetal2 straps along the north and south
# edges, as the floorplan writes them (taps.toml of the floorplan step, which the floorplan
# checks compare with these lines)
[power]
# Power is that of full load: the workload run between the two times it prints as it
# starts and ends accumulating. The other runs of the power ratios set the three variables.
# Each partition counts at its full-load power measured in place, on channel 0 of this
# testbench's workload over the same window, so that the drop includes the partitions'
# current: without this entry the top's power report gave each partition 0 W. The figure is
# power_mw of that run rounded to 0.01 mW, which make signoff checks before the top's run
# starts (power-macro). It is release 2.2's partition in release 2.2's top. The memory test's
# power runs (make bist-test-power) count the partition at its test figure in a copy of this file.
macro_mw.hma_chan = 30.29
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal2", 449.15, 51.12], ["TopMetal2", 1209.70, 51.12], ["TopMetal2", 1970.24, 51.12], ["TopMetal2", 2730.78, 51.12], ["TopMetal2", 3491.33, 51.12], ["TopMetal2", 449.15, 3743.22], ["TopMetal2", 1209.70, 3743.22], ["TopMetal2", 1970.24, 3743.22], ["TopMetal2", 2730.78, 3743.22], ["TopMetal2", 3491.33, 3743.22]]
sources.VSS = [["TopMetal2", 418.91, 21.34], ["TopMetal2", 1194.58, 21.34], ["TopMetal2", 1970.24, 21.34], ["TopMetal2", 2745.90, 21.34], ["TopMetal2", 3521.57, 21.34], ["TopMetal2", 418.91, 3713.44], ["TopMetal2", 1194.58, 3713.44], ["TopMetal2", 1970.24, 3713.44], ["TopMetal2", 2745.90, 3713.44], ["TopMetal2", 3521.57, 3713.44]]

# Memory test benches of release 2.2 at the top's ports (tb/README.rst), and the test as a
# tester applies it
[[extra_bench]]
top = "hma_mbist_tb"
files = ["$build/src/tb/hma_tb_pkg.sv", "tb/hma_mbist_tb.sv"]
plusargs = ["+test=clean +cases=$build/src/tests/cases", "+test=refusals +cases=$build/src/tests/cases",
  "+test=meet +cases=$build/src/tests/cases", "+test=resets +cases=$build/src/tests/cases",
  "+test=scan +cases=$build/src/tests/cases"]

[[extra_bench]]
top = "hma_mbist_program_tb"
files = ["tb/hma_mbist_program_tb.sv"]
plusargs = ["+program=tests/cases/mbist_program.txt"]

# Planted faults in the memory test: the comparator and the controller's address counter.
# Each must fail the injected-fault runs of the memory test (make bist-faults), which pass
# without it. The memory test benches above count at a release neither for the bench check nor
# for coverage, so the faults are judged by those runs, which locate every injected fault. The
# command drops the variables of a make signoff around it (flow/fresh_make.sh), which would name
# another build and leave the release 2.2 targets out.
[[fault]]
name = "comparator_bit"
patch = "tests/faults/bist_compare_bit.patch"
command = "bash flow/fresh_make.sh bist-faults THREADS=4"
says = "bist-faults FAIL"

[[fault]]
name = "address_short"
patch = "tests/faults/bist_address_short.patch"
command = "bash flow/fresh_make.sh bist-faults THREADS=4"
says = "bist-faults FAIL"
