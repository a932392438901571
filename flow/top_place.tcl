# Top-level global and detailed placement

source [file dirname [info script]]/top_setup.tcl

read_def $::env(TOP_FLOORPLAN)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# Routing layers and capacity
source [file dirname [info script]]/top_routing.tcl

# Port buffers
buffer_ports

# Global placement
# The top's cells fill a tenth of the spine, so a high local density keeps the logic between
# the partitions' pins compact and its wires short.
global_placement -timing_driven -density 0.8 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Results
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_def $out/placed.def
