# Timing of the placed top level in one mode, at the slow corner with placement estimates

source [file dirname [info script]]/top_setup.tcl

read_def $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
source [file dirname [info script]]/top_routing.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
