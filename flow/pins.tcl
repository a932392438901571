# Ports on the spine-facing (east) edge, grouped by interface

set block [ord::get_db_block]
set track 0.42

proc expand_pins {items} {
  set names {}
  foreach item $items {
    if {[llength $item] == 3} {
      lassign $item bus low high
      for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    } else {
      lappend names $item
    }
  }
  return $names
}

# Every port in exactly one group
set ordered {}
set group_sizes {}
foreach {group items} $pin_groups {
  set names [expand_pins $items]
  lappend ordered {*}$names
  lappend group_sizes [llength $names]
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing [lmap name $ports {if {$name in $ordered} continue; set name}]
set unknown [lmap name $ordered {if {$name in $ports} continue; set name}]
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin groups do not match the ports: missing {$missing}, unknown {$unknown}"
}

# Pins span the logic band above the south SRAM strip's keep-out, on the horizontal tracks
set band_low [expr {$core_margin_y + $sram_height + 2 * $sram_halo_y}]
set band_high [expr {min($north_y - 2 * $sram_halo_y, $pin_band_top)}]
set slots [expr {[llength $ordered] + ([llength $group_sizes] - 1) * $pin_group_gap}]
set pitch [expr {floor(($band_high - $band_low) / $slots / $track) * $track}]
set span [expr {($slots - 1) * $pitch}]
set y [expr {round(($band_low + $band_high + $span) / 2 / $track) * $track}]
set x $die_width
set count 0
foreach size $group_sizes {
  for {set i 0} {$i < $size} {incr i} {
    set name [lindex $ordered 0]
    set ordered [lrange $ordered 1 end]
    set layer [lindex $pin_layers [expr {[incr count] % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - $pin_group_gap * $pitch}]
}
puts [format "pins: %d on the east edge, pitch %.2f um, from %.2f down to %.2f um" \
  [llength $ports] $pitch [expr {$y + $span + ($pin_group_gap + 1) * $pitch}] [expr {$y + ($pin_group_gap + 1) * $pitch}]]
