# Top-level global and detailed placement

source [file dirname [info script]]/top_setup.tcl

read_def $::env(TOP_FLOORPLAN)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)

# Routing layers and capacity
source [file dirname [info script]]/top_routing.tcl

# Release ties stay one a bit, since repair would merge ties of one value and a later release
# changes the number in metal alone
set release_ties [get_cells -quiet -hierarchical *.u_release.*]
if {[llength $release_ties] > 0} { set_dont_touch $release_ties }

# Placement for the chains
global_placement -density 0.8
source [file dirname [info script]]/top_scan_stitch.tcl

# Port buffers
buffer_ports

# Timing-driven placement
# The top's cells fill a tenth of the spine, so a high local density keeps the logic between
# the partitions' pins compact and its wires short. scan_en and test_mode are held by case
# analysis in each mode, and get their buffer trees only when asked.
global_placement -timing_driven -incremental -density 0.8 -pad_left 1 -pad_right 1

# Core reset distribution
# The synchronized core reset reaches the top's registers and each partition's rst_n, which
# gets a driver of its own beside the pin.
source [file dirname [info script]]/reset_tree.tcl
set block [ord::get_db_block]
set reset_pins {u_chan0/rst_n u_chan1/rst_n u_chan2/rst_n u_chan3/rst_n}
build_reset_tree [flatten_reset_net [[[$block findInst u_chan0] findITerm rst_n] getNet]] core_reset_tree \
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $reset_pins sg13g2_buf_16
estimate_parasitics -placement
repair_design {*}$case_port_options

# Detailed placement and setup repair
# Setup is repaired once on the placement, sizing and buffering only, so that the logic and
# its pins stay as synthesized for the equivalence check.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Results
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $out/placed.odb
write_def $out/placed.def
