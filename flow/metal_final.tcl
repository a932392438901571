# Database, netlist and parasitics of the spliced metal-only layout

source [file dirname [info script]]/top_setup.tcl

read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_antennas -report_file $out/antenna.rpt

write_db $out/routed.odb
write_verilog $out/routed.v

source [file dirname [info script]]/spef_scale.tcl
extract_parasitics {*}$extract_options -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner $corners {
  scaled_spef $out/routed.spef $corner_name($corner) $out/routed_$corner.spef
  read_spef -corner $corner $out/routed_$corner.spef
}
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
