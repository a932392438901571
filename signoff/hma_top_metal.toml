# hma_top release 1.2 sign-off configuration: the release number changed to 0x0102 by a
# metal-only ECO on release 1.1's routed top, with the partitions unchanged.
#
# Masks that change: Metal1, Via1, Metal2, Via2 and Metal3. The two moved nets lose their old
# wires, which ran on Metal2 and Metal3 with Via1 and Via2 (a via counts on its cut and on the
# metals on either side), and the new ones reach the spares' Metal1 pins by Metal1, Via1 and
# Metal2, with Metal3 and Via2 to cross the neighbours' Metal2. The router was offered Metal1
# and Metal2 first, which left a spacing violation. Via3 and every layer above it, and every
# base layer, keep release 1.1's shapes.
include = "signoff/hma_top.limits.toml"
name = "hma_top-metal"
design = "$build/metal/src/design_eco.json"

# core_clk and lite_clk come from one source, lite_clk divided by two with rising edges aligned
related_clocks = [["core_clk", "lite_clk"]]

# The die is 3.9 mm square, so every tool gets twice its usual time.
patience = 2

[vars]
build = "build"
power_run = "test=workload"
power_from = "accumulate_start_ns"
power_to = "accumulate_end_ns"

[files]
synth = "$build/metal/synth/hma_top.v"
def = "$build/metal/route/routed.def"
gds = "$build/metal/gds/hma_top.gds"

[frozen]
start = "$build/eco/route/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only ECO on release 1.1's routed top: two load nets move from their ties to the spare ties beside them"

# Targets of the ECO. The figures count the cells and nets of the netlist, that is, connected
# cells. Each release bit that changes puts one spare tie into use, which joins the netlist as
# an added cell, and leaves its old tie open, which leaves the netlist as a removed cell; both
# stay placed, which the frozen placement and base_layers items check. From 0x0101 to 0x0102
# two bits change: two cells added, two removed, none resized or moved, and at most the two
# moved load nets rerouted.
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/hma_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hma_top_shift.sdc"]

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
reason = "each reset is asynchronous and enters two-stage synchronizers in its own clock domain"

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
# starts (power-macro).
macro_mw.hma_chan = 45.91
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal2", 449.15, 51.12], ["TopMetal2", 1209.70, 51.12], ["TopMetal2", 1970.24, 51.12], ["TopMetal2", 2730.78, 51.12], ["TopMetal2", 3491.33, 51.12], ["TopMetal2", 449.15, 3743.22], ["TopMetal2", 1209.70, 3743.22], ["TopMetal2", 1970.24, 3743.22], ["TopMetal2", 2730.78, 3743.22], ["TopMetal2", 3491.33, 3743.22]]
sources.VSS = [["TopMetal2", 418.91, 21.34], ["TopMetal2", 1194.58, 21.34], ["TopMetal2", 1970.24, 21.34], ["TopMetal2", 2745.90, 21.34], ["TopMetal2", 3521.57, 21.34], ["TopMetal2", 418.91, 3713.44], ["TopMetal2", 1194.58, 3713.44], ["TopMetal2", 1970.24, 3713.44], ["TopMetal2", 2745.90, 3713.44], ["TopMetal2", 3521.57, 3713.44]]
