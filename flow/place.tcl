# Placement: first placement, scan chains, port buffers, timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_FLOORPLAN)
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer

# Placement for the chains
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage stitched

# Port buffers
buffer_ports

# Timing-driven placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Supplies of the cells added by placement
global_connect

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage place
