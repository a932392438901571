# Spare ties beside the release ties of a placed top
#
# Each tie that drives a bit of the release number gets a tie of the other value in the sites
# next to it, in the same row, with its output open, so that a later release can change the
# number in metal alone. Ties and spares are then held against repair.

source [file dirname [info script]]/top_setup.tcl

read_db $::env(SPARES_DB)
set_thread_count $::env(THREADS)
set db [ord::get_db]
set block [ord::get_db_block]

# Pairs
set spare_pairs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *.u_release.* [$inst getName]] || ![string match sg13g2_tie* $master]} continue
  set other [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set name [regsub {\.g_(high|low)\.u_tie$} [$inst getName] {.u_spare}]
  if {$name eq [$inst getName]} { error "release spares: unexpected tie name [$inst getName]" }
  lappend spare_pairs [list $inst [odb::dbInst_create $block [$db findMaster $other] $name]]
}
if {[llength $spare_pairs] != 16} { error "release spares: [llength $spare_pairs] release ties, not 16" }
global_connect

# Room on the right of each tie
set release_ties [lmap pair $spare_pairs { [lindex $pair 0] getName }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_sites [expr {[[$db findMaster sg13g2_tiehi] getWidth] / $site_width}]
set_placement_padding -instances [get_cells $release_ties] -right $tie_sites
detailed_placement
set_placement_padding -instances [get_cells $release_ties] -right 0

# Each spare takes the free sites nearest its tie in the tie's row
proc row_intervals {row_y height skip} {
  global block
  set intervals {}
  foreach inst [$block getInsts] {
    if {$inst in $skip || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + $height} continue
    lappend intervals [list [$box xMin] [$box xMax]]
  }
  return $intervals
}
foreach pair $spare_pairs {
  lassign $pair tie spare
  set tie_box [$tie getBBox]
  set width [[$spare getMaster] getWidth]
  set intervals [row_intervals [$tie_box yMin] [[$spare getMaster] getHeight] [list $spare]]
  set best {}
  foreach direction {1 -1} {
    set x [expr {$direction > 0 ? [$tie_box xMax] : [$tie_box xMin] - $width}]
    set free 0
    for {set step 0} {$step < 200 && !$free} {incr step} {
      set free 1
      foreach interval $intervals {
        if {[lindex $interval 0] < $x + $width && [lindex $interval 1] > $x} { set free 0; break }
      }
      if {!$free} { incr x [expr {$direction * $site_width}] }
    }
    if {$free && ($best eq {} || abs($x - [$tie_box xMin]) < abs($best - [$tie_box xMin]))} { set best $x }
  }
  if {$best eq {}} { error "release spares: no free site for [$spare getName] in its tie's row" }
  $spare setOrient [$tie getOrient]
  $spare setLocation $best [$tie_box yMin]
  $spare setPlacementStatus PLACED
}
check_placement -verbose

# Report, and hold both against repair and legalization
foreach pair $spare_pairs {
  lassign $pair tie spare
  set tie_box [$tie getBBox]
  set spare_box [$spare getBBox]
  set gap [expr {max([$spare_box xMin] - [$tie_box xMax], [$tie_box xMin] - [$spare_box xMax])}]
  puts [format "spare tie: %s %s at (%.2f, %.2f), %s at (%.2f, %.2f), gap %.2f um" \
    [$tie getName] [[$tie getMaster] getName] [ord::dbu_to_microns [$tie_box xMin]] \
    [ord::dbu_to_microns [$tie_box yMin]] [[$spare getMaster] getName] \
    [ord::dbu_to_microns [$spare_box xMin]] [ord::dbu_to_microns [$spare_box yMin]] [ord::dbu_to_microns $gap]]
  if {[$tie_box yMin] != [$spare_box yMin]} { error "release spares: [$spare getName] left its tie's row" }
  $tie setDoNotTouch 1
  $spare setDoNotTouch 1
  $tie setPlacementStatus FIRM
  $spare setPlacementStatus FIRM
}
puts "release spares: [llength $spare_pairs] spare ties placed"

write_db $::env(SPARES_DB)
write_def [file rootname $::env(SPARES_DB)].def
