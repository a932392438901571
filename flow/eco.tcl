# Functional ECO on the released top's routed database

source [file dirname [info script]]/top_setup.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)
source [file dirname [info script]]/top_routing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Names in the database escape the brackets of flattened names
proc escaped {name} { string map {[ \\[ ] \\]} $name }

# Global routes of the released wires, kept up to date from here on
remove_fillers
global_route -start_incremental

# Edits
# The patch of the changed cones: new nets and cells, their connections, the endpoints moved
# to the new cones, and the old gates that then drive nothing.
set touched_nets {}
set new_insts {}
array set new_net {}

proc eco_net {name} {
  global block new_net
  set new_net($name) [odb::dbNet_create $block $name]
}

proc eco_inst {name master} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: cell $name could not be created" }
  lappend new_insts $inst
}

proc eco_find_net {origin name} {
  global block new_net
  if {$origin eq "new"} { return $new_net($name) }
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} { error "eco: no net $name in the released database" }
  return $net
}

proc eco_connect {inst_name pin origin net_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  set net [eco_find_net $origin $net_name]
  [$inst findITerm $pin] connect $net
  lappend touched_nets $net
}

proc eco_reconnect {inst_name pin origin net_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no endpoint $inst_name" }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [eco_find_net $origin $net_name]
  $iterm connect $net
  lappend touched_nets $old_net $net
}

set removed 0
proc eco_remove {inst_name} {
  global block touched_nets removed
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no cell $inst_name to remove" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend touched_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed
}

source $::env(ECO_EDITS)
puts "eco edits: [llength $new_insts] cells added, $removed cells removed"

# Nets that the sweep left without pins go
set live_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend live_nets $net
  }
}
set touched_nets $live_nets

# Spare ties
# Beside each tie that drives a bit of the release number goes a tie of the other value, with
# its output open, so that a later release changes the number in metal alone.
set spare_pairs {}
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {![string match *.u_release.* [$inst getName]] || ![string match sg13g2_tie* $master]} continue
  set other [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set name [regsub {\.g_(high|low)\.u_tie$} [$inst getName] {.u_spare}]
  set spare [odb::dbInst_create $block [$db findMaster $other] $name]
  lappend spare_pairs [list $inst $spare]
}
puts "spare ties: [llength $spare_pairs]"

# Placement
# New cells start at the mean of the cells they connect to, in order so that a cell fed only
# by new cells follows them, and the legaliser moves them alone: every released cell is
# locked meanwhile.
proc connected_centre {inst placed_name} {
  upvar $placed_name placed
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![info exists placed([$neighbour getName])]} continue
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

array set is_new {}
foreach inst $new_insts { set is_new($inst) 1 }
foreach pair $spare_pairs { set is_new([lindex $pair 1]) 1 }
set start_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} { lappend start_insts $inst }
}
array set placed {}
foreach inst $start_insts { set placed([$inst getName]) 1 }
set unplaced $new_insts
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set later {}
  foreach inst $unplaced {
    set centre [connected_centre $inst placed]
    if {$centre eq {}} { lappend later $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    set placed([$inst getName]) 1
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} { error "eco: [llength $unplaced] new cells connect to nothing placed" }
foreach pair $spare_pairs {
  lassign $pair tie spare
  $spare setLocation {*}[$tie getLocation]
  $spare setPlacementStatus PLACED
}
# Released cells are locked from here until the new cells are legal, since the repair below
# legalises the buffers that it adds
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The new cones join released nets that already drive several loads, so the limits on
# fanout, slew and capacitance are repaired before the new cells are legalised. Only the
# changed nets and their drivers may change: everything else, the ties included, is held,
# since the repair would else also rework released nets and merge the release ties.
set free_nets {}
set free_cells {}
foreach net $touched_nets {
  lappend free_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend free_cells [$inst getName]
    }
  }
}
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
unset_dont_touch [get_nets $free_nets]
unset_dont_touch [get_cells [lsort -unique $free_cells]]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# Each release tie keeps room for its spare on its right
set release_ties {}
foreach pair $spare_pairs { lappend release_ties [[lindex $pair 0] getName] }
set tie_sites [expr {[[$db findMaster sg13g2_tiehi] getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
set_placement_padding -instances [get_cells $release_ties] -right $tie_sites
detailed_placement
set_placement_padding -instances [get_cells $release_ties] -right 0

# Each spare goes to the free sites in its tie's row that lie nearest the tie
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc row_intervals {row_y height skip} {
  global block
  set intervals {}
  foreach inst [$block getInsts] {
    if {$inst in $skip} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + $height} continue
    lappend intervals [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $intervals]
}
foreach pair $spare_pairs {
  lassign $pair tie spare
  set tie_box [$tie getBBox]
  set width [[$spare getMaster] getWidth]
  set height [[$spare getMaster] getHeight]
  set intervals [row_intervals [$tie_box yMin] $height [list $spare]]
  set best {}
  foreach direction {1 -1} {
    set x [expr {$direction > 0 ? [$tie_box xMax] : [$tie_box xMin] - $width}]
    for {set step 0} {$step < 200} {incr step} {
      set free 1
      foreach interval $intervals {
        if {[lindex $interval 0] < $x + $width && [lindex $interval 1] > $x} { set free 0; break }
      }
      if {$free} break
      incr x [expr {$direction * $site_width}]
    }
    if {$free && ($best eq {} || abs($x - [$tie_box xMin]) < abs([lindex $best 0] - [$tie_box xMin]))} {
      set best [list $x]
    }
  }
  if {$best eq {}} { error "eco: no free site for [$spare getName] in its tie's row" }
  $spare setOrient [$tie getOrient]
  $spare setLocation [lindex $best 0] [$tie_box yMin]
  $spare setPlacementStatus PLACED
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach pair $spare_pairs {
  lassign $pair tie spare
  set tie_box [$tie getBBox]
  set spare_box [$spare getBBox]
  set gap [expr {max([$spare_box xMin] - [$tie_box xMax], [$tie_box xMin] - [$spare_box xMax])}]
  puts [format "spare tie: %s %s at (%.2f, %.2f), %s at (%.2f, %.2f), row %s, gap %.2f um" \
    [$tie getName] [[$tie getMaster] getName] [microns [$tie_box xMin]] [microns [$tie_box yMin]] \
    [[$spare getMaster] getName] [microns [$spare_box xMin]] [microns [$spare_box yMin]] \
    [expr {[$tie_box yMin] == [$spare_box yMin] ? "shared" : "DIFFERENT"}] [microns $gap]]
  if {[$tie_box yMin] != [$spare_box yMin]} { error "eco: spare [$spare getName] left its tie's row" }
}

# Routing
# Every net whose pins changed loses its wires and is routed again.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
puts "eco nets: [llength $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Antennas on the new global routes, with the released cells and the release ties with their
# spares locked while the diodes are placed
repair_antennas sg13g2_antennanp -ratio_margin 10
set held $locked
foreach pair $spare_pairs { lappend held {*}$pair }
foreach inst $held { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Fill and supplies, then detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# Results
write_db $out/routed.odb
write_def $out/routed.def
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
