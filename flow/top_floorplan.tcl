# Top-level floorplan

source [file dirname [info script]]/top_setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design hma_top
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Block sizes
set chan_master [$db findMaster hma_chan]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set sram_master [$db findMaster $sram]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Spine and channels
# The spine is a 700 um column for the coverage banks and top logic, with a 300 um lane east
# of it for the buses that run the die's height. The plain channels between the north and
# south partitions are 30 um, which the west one needs for the AXI4-Lite pins at its mouth.
set column_width 700.0
set lane_width 300.0
set spine_width [expr {$column_width + $lane_width}]
set channel 30.0
if {$column_width < $sram_width + 10.0} {
  error "coverage banks ($sram_width um) do not fit the $column_width um column"
}

# Outline
# The core is rounded up to whole rows and sites, and its corner sits on the routing grid
# (0.48 um across, 0.42 um up) three rows in from the die's edge. What the rounding adds lies
# east of chan1 and chan3 and north of chan0 and chan1.
set site [[[$db findMaster sg13g2_buf_1] getLib] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {ceil((2 * $chan_width + $spine_width) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $chan_height + $channel) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# The cells' pins lie on a 0.48 um grid across and 0.42 um up, so every lower layer gets
# tracks at those pitches in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# One partition, placed four times so that its pin edge always faces the spine.
set west_x $margin_x
set spine_x [expr {$margin_x + $chan_width}]
set lane_x [expr {$spine_x + $column_width}]
set east_x [expr {$spine_x + $spine_width}]
set south_y $margin_y
# The partitions' Metal3 pins stay on the routing grid in both halves, so the channel is
# trimmed to whole Metal3 tracks.
set channel [expr {floor($channel / 0.42) * 0.42}]
set north_y [expr {$margin_y + $chan_height + $channel}]
set middle_y [expr {$south_y + $chan_height + $channel / 2}]
foreach {name x y orient} [list \
    u_chan0 $west_x $north_y R0 \
    u_chan1 $east_x $north_y MY \
    u_chan2 $west_x $south_y MX \
    u_chan3 $east_x $south_y R180] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hma_chan"} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Coverage banks
# Two facing pairs at the ends of the column: row parity 0 (banks 0 and 1) at the north end
# and row parity 1 (banks 2 and 3) at the south end. A bank row closes the column to vertical
# wires on Metal1 to Metal4, so every wire that crosses it must take the lane. At the ends
# only the port buses and the pass-through bus cross them, while the logic between the
# pairs faces the partitions' pins. In each pair the upper bank has its pins down and the
# lower one is flipped, so the bank logic sits in the band between their pins. A band of rows
# along each edge lets the clock, reset and scan pins over the column turn towards the lane.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected 4 coverage banks, found [llength $banks]"
}
set edge_band 60.0
set pair_band 160.0
set core_top [expr {$margin_y + $core_height}]
# The banks keep to the column's west side, so that the spare width joins the lane.
set bank_x [expr {$spine_x + 2.0}]
set north_high [expr {$core_top - $edge_band - $sram_height}]
set north_low [expr {$north_high - $pair_band - $sram_height}]
set south_low [expr {$margin_y + $edge_band}]
set south_high [expr {$south_low + $sram_height + $pair_band}]
foreach name $banks y [list $north_high $north_low $south_high $south_low] orient {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $bank_x $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Partition pins that face a bank
# A pin with a bank across the column from it could leave only over the bank, so every
# partition pin must lie outside each bank's rows, with the bank halo.
set facing {}
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_y [lindex [$iterm getAvgXY] 2]
    foreach bank $banks {
      set box [[$block findInst $bank] getBBox]
      if {$pin_y > [$box yMin] - [dbu 4.0] && $pin_y < [$box yMax] + [dbu 4.0]} {
        lappend facing $name/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $facing]} {
  error "[llength $facing] partition pins face a coverage bank: [lrange $facing 0 9]"
}

# Rows
set halo_y 4.0
cut_rows -halo_width_x 10.0 -halo_width_y $halo_y

# Channels
# The channels between the north and south partitions carry wires and their repeaters only.
foreach {west east} [list $west_x $spine_x $east_x [expr {$margin_x + $core_width}]] {
  create_blockage -soft -region [list $west [expr {$south_y + $chan_height}] $east $north_y]
}

# Scan flops
# Every register becomes the scan flop with its enable on scan_en. The chains are stitched
# after the first placement. The swap makes new instances, so it comes before the
# fences take their members.
set scan_master sg13g2_sdfrbpq_1
source [file dirname [info script]]/scan_swap.tcl

# Read-data registers
# A bank's read data comes 7.5 ns after the clock at the slow corner, so the register that
# takes each A_DOUT bit stands fixed in the row beside the bank's pin edge, under its pin.
# The pins are 17.68 um apart, enough for one scan flop each.
foreach name $banks {
  set bank [$block findInst $name]
  set box [$bank getBBox]
  if {[$bank getOrient] eq "R0"} {
    set row_y [expr {floor(([microns [$box yMin]] - $halo_y - $margin_y) / $row_height - 1) * $row_height + $margin_y}]
  } else {
    set row_y [expr {ceil(([microns [$box yMax]] + $halo_y - $margin_y) / $row_height) * $row_height + $margin_y}]
  }
  set row_orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [dbu $row_y]} { set row_orient [$row getOrient] }
  }
  if {$row_orient eq ""} { error "no row at $row_y um beside bank $name" }
  set placed 0
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $bank || [[$flop getMaster] getName] ne $scan_master} continue
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      set width [[$flop getMaster] getWidth]
      set x [expr {round(($pin_x - $width / 2 - [dbu $margin_x]) / [dbu $site_width]) * [dbu $site_width] + [dbu $margin_x]}]
      $flop setOrient $row_orient
      $flop setLocation $x [dbu $row_y]
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  puts "read data: $placed registers beside $name"
}

# Pass-through stages
# The stage registers are fenced into the two ends of the lane, so that the rows between them
# stay free for the scatter and readout buses that cross the lane on Metal3 and Metal5. The
# fences hold the registers as scan flops at 40% density. A stage register is found as the
# register that takes an input port or drives an output port, through the port's buffers.
proc port_registers {ports direction} {
  set found {}
  foreach port $ports {
    if {$direction eq "in"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$name ne ""} { lappend found $name }
    }
  }
  return [lsort -unique $found]
}

proc fence {name box names} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach name $names { $group addInst [$block findInst $name] }
}

set stage1 [port_registers [get_ports pt_in*] in]
set stage2 [port_registers [get_ports pt_out*] out]
if {[llength $stage1] != 192 || [llength $stage2] != 192} {
  error "pass-through stages: [llength $stage1] and [llength $stage2] registers, expected 192 each"
}
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set stage_area [expr {192 * [microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]]}]
set fence_height [expr {ceil($stage_area / (0.4 * $lane_width) / $row_height) * $row_height}]
fence pt_north [list $lane_x [expr {$core_top - $fence_height}] $east_x $core_top] $stage1
fence pt_south [list $lane_x $margin_y $east_x [expr {$margin_y + $fence_height}]] $stage2
foreach group [$block getGroups] {
  puts "fence [$group getName]: [llength [$group getInsts]] registers"
}

# Power grid and pins
source [file dirname [info script]]/top_pdn.tcl
source [file dirname [info script]]/top_pins.tcl

# Geometry for the lane check
set geometry [open $out/floorplan.json w]
puts $geometry [string cat "\{" \
  [format {"die": [0, 0, %.3f, %.3f], } $die_width $die_height] \
  [format {"lane": [%.3f, %.3f, %.3f, %.3f], } $lane_x $margin_y $east_x $core_top] \
  [format {"column": [%.3f, %.3f, %.3f, %.3f], } $spine_x $margin_y $lane_x $core_top] \
  [format {"fence_height": %.3f} $fence_height] "\}"]
close $geometry

write_def $out/floorplan.def
report_design_area
