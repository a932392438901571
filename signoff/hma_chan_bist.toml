# hma_chan release 2.2 sign-off configuration: release 2.1 with a memory built-in self-test, built
# in a folder of its own (make bist-signoff-chan), with the partition's limits
include = "signoff/hma_chan.limits.toml"
name = "hma_chan-bist"
design = "$chan_design"

[vars]
build = "build"
# The partition's testbench drives it at its own ports. The power runs measure it in place in
# the top's testbench instead, through copies of the description that name an instance.
chan_design = "$build/src/design_chan.json"
power_run = "test=workload"
power_from = "accumulate_start_ns"
power_to = "accumulate_end_ns"

# Goals of release 2.2: core_clk at 115 MHz as release 2.1, and full-load power at most 2% over
# release 2.1's partition (30.64 mW, run signoff-chan-lp-2), since the memory test's controller
# is clock-gated off outside a test
[[goal]]
figure = "period_core_clk_ns"
max = 8.6956

[[goal]]
figure = "power_mw"
max = 31.25

[files]
synth = "$build/hma_chan/synth/hma_chan.v"
def = "$build/hma_chan/route/route.def"
gds = "$build/hma_chan/gds/hma_chan.gds"

[[mode]]
name = "func"
sdc = ["constraints/hma_chan_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hma_chan_fast_shift.sdc"]

# Port budgets of the partition at 115 MHz, 4.0 ns to each side of a crossing (every crossing
# registered on both sides)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement; the RTL ties scan_out low and leaves scan_in unread"

# Power is that of full load: the workload run between the two times it prints as it
# starts and ends accumulating. The other runs of the power ratios set the three variables.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Memory test bench of release 2.2 at the partition's ports: a test started and read back over
# the configuration bus, and the starts that the partition ignores (tb/README.rst)
[[extra_bench]]
top = "hma_chan_mbist_tb"
files = ["tb/hma_chan_mbist_tb.sv"]
plusargs = ["+test=start", "+test=ignored"]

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
