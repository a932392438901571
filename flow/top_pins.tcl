# Top-level pins

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Pins are centred on a point of their edge, two tracks apart and alternating between the
# two layers that run across that edge.
proc place_edge_pins {edge centre names} {
  global die_width die_height
  set count [llength $names]
  if {$edge eq "west"} {
    set step 0.42
    set positions [expr {($count + 1) / 2}]
    set first [expr {round(($centre - ($positions - 1) * $step / 2) / $step) * $step}]
  } else {
    set step 0.96
    set first [expr {round(($centre - ($count - 1) * $step / 2) / 0.48) * 0.48}]
  }
  set index 0
  foreach name $names {
    switch $edge {
      north {
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        set location [list [expr {$first + $index * $step}] $die_height]
      }
      south {
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        set location [list [expr {$first + $index * $step}] 0]
      }
      west {
        # Metal3 and Metal5 share each track position, so the pins fit the channel's mouth.
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        set location [list 0 [expr {$first + ($index / 2) * $step}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set column_centre [expr {$spine_x + $column_width / 2}]
set lane_centre [expr {$lane_x + $lane_width / 2}]

# North: clocks, resets, test controls and scan inputs over the column, samples and then the
# pass-through inputs over the lane, each bus in index order from west to east. The north bank
# pair closes the column below its pins, so the buses enter straight into the lane.
place_edge_pins north $column_centre [concat \
  lite_clk lite_rst_n {scan_in[20]} core_clk core_rst_n scan_en test_mode [lrange [bits scan_in 22] 0 19]]
place_edge_pins north $lane_centre [concat \
  smp_valid smp_ready [bits smp_data 96] pt_clk pt_rst_n {scan_in[21]} [bits pt_in 192]]

# South: scan outputs over the column, the readout stream and the pass-through outputs over
# the lane
place_edge_pins south $column_centre [lrange [bits scan_out 22] 0 20]
place_edge_pins south $lane_centre [concat \
  m_axis_tvalid m_axis_tready m_axis_tlast [bits m_axis_tuser 3] [bits m_axis_tdata 64] \
  {scan_out[21]} [bits pt_out 192]]

# West: AXI4-Lite at the mouth of the channel between chan0 and chan2
place_edge_pins west $middle_y [concat \
  s_axil_awvalid s_axil_awready [bits s_axil_awaddr 8] \
  s_axil_wvalid s_axil_wready [bits s_axil_wdata 32] [bits s_axil_wstrb 4] \
  s_axil_bvalid s_axil_bready [bits s_axil_bresp 2] \
  s_axil_arvalid s_axil_arready [bits s_axil_araddr 8] \
  s_axil_rvalid s_axil_rready [bits s_axil_rdata 32] [bits s_axil_rresp 2]]

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[llength [$port getBPins]] == 0} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }
