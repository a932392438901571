# Routing: global route and repair, antennas, detailed route and fill

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_CTS)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_sram_hold_margin
set_routing_layers -signal $min_route_layer-$max_route_layer

# Input port diodes
# The top's wires that reach the input ports are not part of this layout, and the abstract
# carries no antenna figures for them, so each input net gets a diode at its port.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set dbu [$block getDbUnitsPerMicron]
set diode_x [expr {int(($die_width - $core_margin_x) * $dbu) - [$diode_master getWidth]}]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[][]} [$bterm getName] _]]
  $diode setLocation $diode_x [[$bterm getBBox] yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  incr diodes
}
puts "diodes: $diodes at the input ports"
detailed_placement
global_connect

# Global route
# Metal2 and Metal3 give the global router only part of their capacity, so that pin access
# on the lower layers keeps room for the detailed router. An overflow stops the stage here.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_guides $out/route.guide
save_stage global_route

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out/antenna_global.rpt

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
if {[file size $out/route_drc.rpt] > 0} {
  error "the router left violations, listed in $out/route_drc.rpt"
}
if {[check_antennas -report_file $out/antenna.rpt] > 0} {
  error "antenna violations are left, listed in $out/antenna.rpt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage route

# Reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
