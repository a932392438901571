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

# Reports
estimate_parasitics -placement
set report $out/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage place
