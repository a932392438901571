# SRAM strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Banks by index: the first number in the instance path is the bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "no bank index in SRAM instance [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4 || [lsort -unique [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [lmap bank $banks {[lindex $bank 1] getName}]"
}

set master [[lindex $banks 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_uy [expr {$die_height - $core_margin_y}]

# Both strips start at the west edge; the second macro of a strip stands sram_gap further
# on, on the site grid. The north strip's bottom edge is put on a row boundary.
set west_x $core_lx
set east_x [expr {ceil(($core_lx + $sram_width + $sram_gap) / $site_width) * $site_width}]
set north_y [expr {$core_ly + floor(($core_uy - $sram_height - $core_ly) / $row_height) * $row_height}]
set south_y $core_ly

# Banks 0 and 1 hold even rows of the map and go north, banks 2 and 3 south
set places [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach bank $banks place $places {
  lassign $place x y orient
  set inst [lindex $bank 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep-out
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
