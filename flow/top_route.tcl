# Top-level global route, antenna repair, fill and detailed route

source [file dirname [info script]]/top_setup.tcl

read_db $::env(TOP_CTS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)
source [file dirname [info script]]/top_routing.tcl

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Global route and repair on its wires
# Placement estimates foretold the long nets into the partitions too short, so slew, setup
# and hold are repaired again on the global routes.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Extraction after detailed routing read up to a quarter more load than the global routes on some
# long nets, so the limits are kept with that much in hand.
repair_design -cap_margin 25 -slew_margin 15
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -skip_pin_swap -hold_margin 0.1
detailed_placement

# The incremental update of the routes after these repairs left the lane crowded, while a
# full new route clears it.
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# Lane overflow
# The lane east of the spine's column carries the buses that run the die's height. Its
# gcells must all stay within their tracks, so every overflow that the router reports
# there is counted.
set lane_west [expr {[microns [[[$block findInst u_chan0] getBBox] xMax]] + 700.0}]
set lane_east [microns [[[$block findInst u_chan1] getBBox] xMin]]
# The router writes the report only where edges overflow.
set lane_overflow 0
set all_overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+), [\d.]+\)} $line -> west east]} continue
    incr all_overflow
    if {$east > $lane_west && $west < $lane_east} { incr lane_overflow }
    puts "overflow: $line"
  }
  close $report
  file rename -force $out/congestion.rpt $out/congestion_final.rpt
}
puts [format "lane overflow: %d of %d gcells with overflow lie in the lane (%.1f to %.1f um)" \
  $lane_overflow $all_overflow $lane_west $lane_east]
if {$lane_overflow > 0} { error "global route overflows in the lane" }

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# Fill
# Plain fill cells only: decap cells break the kit's Metal1 rule M1.b. Placed before
# detailed routing, they leave the router nothing to mend.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Extraction for the timer, with each corner's capacitance scaled as sign-off scales it, so
# that repair sees the slow corner's 12% more load and the fast corner's 12% less
source [file dirname [info script]]/spef_scale.tcl
proc extract_wires {} {
  global platform out extract_options corners corner_name
  extract_parasitics {*}$extract_options -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/routed.spef
  foreach corner $corners {
    scaled_spef $out/routed.spef $corner_name($corner) $out/routed_$corner.spef
    read_spef -corner $corner $out/routed_$corner.spef
  }
}

# Repair on the extracted wires
# Antenna jumpers and detours put more load on some nets than their global routes showed,
# and hold at the fast corner moves with them. A round of repairs on the extracted wires
# takes the fill out, mends what the limits and hold need with margin, and routes the
# changes. Further rounds follow while the limits or hold still fail, three in all.
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}
proc worst_hold {} {
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  lindex [regexp -inline {[-0-9.]+\s*$} [string trim $text]] 0
}
for {set round 1} {$round <= 4} {incr round} {
  extract_wires
  set violations [limit_violations]
  set hold [worst_hold]
  puts "repair round $round: $violations pins over their limits, hold $hold ns"
  # Two rounds with margin at least, since a pin just under its limit here can fail at
  # sign-off, whose extraction differs in detail.
  if {$round == 4 || ($round > 2 && $violations == 0 && $hold >= 0.0)} break

  remove_fillers
  global_route -start_incremental
  repair_design -cap_margin 20 -slew_margin 20
  repair_timing -hold -skip_pin_swap -hold_margin 0.05
  repair_timing -setup -skip_pin_swap
  detailed_placement
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}
check_antennas -report_file $out/antenna.rpt

# Results
write_db $out/routed.odb
write_def $out/routed.def
write_verilog $out/routed.v

extract_wires
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
