# Timing and area of a stage in one sign-off mode, at the slow corner with estimated wires

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_DB)
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
