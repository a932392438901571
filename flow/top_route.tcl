# Top-level global route, to see the lane and the channels for overflow

source [file dirname [info script]]/top_setup.tcl

read_def $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

source [file dirname [info script]]/top_routing.tcl

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
write_guides $out/route.guide
write_def $out/routed_global.def
