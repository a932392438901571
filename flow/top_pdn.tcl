# Top-level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and spine straps
# TopMetal1 over the partitions is theirs, so all vertical current of the top runs on the
# spine's TopMetal1: each rail takes 18 um in every 50 um (36% of the spine's width). The
# vias from the rails up to these straps are held to two columns, so that Metal2 and Metal4
# under the straps stay open for the lane. With a count of straps the grid puts the first
# strap half a pitch past its offset.
set strap_width 18.0
set strap_pitch 50.0
set strap_gap [expr {$strap_pitch / 2 - $strap_width}]
set strap_count [expr {int(($spine_width - $strap_gap) / $strap_pitch)}]
set strap_inset [expr {($spine_width - $strap_count * $strap_pitch + $strap_gap) / 2}]
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset [expr {$spine_x - $margin_x + $strap_inset + $strap_width / 2 - $strap_pitch / 2}] \
  -starts_with GROUND -number_of_straps [expr {$strap_count + 1}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2

# Die straps
# TopMetal2 runs across the whole die, each rail 20 um in about every 60 um (67% in all,
# under the layer's 70% density limit, and wider apart than the 5 um that wide TopMetal2
# needs). The pitch
# is trimmed so that the outermost straps, one of each rail, lie on the north and south core
# edges, where the supply taps are.
set bar_width 20.0
set core_height [expr {$die_height - 2 * $margin_y}]
set half_steps [expr {2 * int(($core_height - $bar_width) / 60.0) + 1}]
set bar_pitch [expr {floor(200.0 * ($core_height - $bar_width) / $half_steps) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $bar_width -spacing [expr {$bar_pitch / 2 - $bar_width}] \
  -pitch $bar_pitch -offset [expr {$bar_width / 2}] -starts_with GROUND
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Coverage banks
# The banks' supply pins run upright on Metal4; Metal5 straps across them reach the spine's
# TopMetal1. The offset keeps the outermost straps inside the bank, clear of the vias on
# the rails beside it.
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 5.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Partitions
# A partition's supply pins are its TopMetal1 straps; the die straps cross them.
define_pdn_grid -name partitions -macro -cells hma_chan -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Spine share of each rail, as built
foreach net {VDD VSS} {
  set width 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[microns [$wire xMin]] >= $spine_x && [microns [$wire xMax]] <= $spine_x + $spine_width} {
        incr width [$wire getDX]
      }
    }
  }
  puts [format "spine TopMetal1 %s: %.1f%% of the spine width" $net [expr {100.0 * [microns $width] / $spine_width}]]
}

# Supply taps
# Five taps per rail on each net's outermost TopMetal2 strap along the north and the south
# edge, spread evenly along it, as the grid's feed points for the IR analysis.
set taps [open $out/taps.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set points {}
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign [lmap value $strap { microns $value }] low high west east
    for {set tap 0} {$tap < 5} {incr tap} {
      set x [expr {$west + ($east - $west) * (2 * $tap + 1) / 10.0}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $x [expr {($low + $high) / 2}]]
    }
  }
  puts $taps "sources.$net = \[[join $points {, }]\]"
}
close $taps
