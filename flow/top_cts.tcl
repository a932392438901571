# Top-level clock trees, timing repair behind them and antenna cells at the partitions

source [file dirname [info script]]/top_setup.tcl

read_db $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)
source [file dirname [info script]]/top_routing.tcl

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Port buffers
# Each switching port keeps the buffer that placement gave it, which the repairs would
# otherwise take out where it does not pay for its delay.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [[$iterm getInst] getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] held"
proc dbu {microns} { ord::microns_to_dbu $microns }

# Late clock arrival at the slow corner, averaged over a set of clock pins, in ns
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / max(1, [llength $pins])}
}

proc top_registers {clock} {
  lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match u_chan* [get_full_name $pin]]} continue
    set pin
  }
}

proc report_arrivals {title} {
  puts "clock arrivals $title (slow corner, late, ns)"
  puts [format "  core_clk top registers %.3f, partition pins %.3f" \
    [mean_arrival [top_registers core_clk]] [mean_arrival [get_pins u_chan*/core_clk]]]
  puts [format "  lite_clk registers %.3f" [mean_arrival [top_registers lite_clk]]]
  puts [format "  pt_clk north stage %.3f, south stage %.3f" \
    [mean_arrival [get_pins u_passthrough.north_stage*/CLK]] [mean_arrival [get_pins u_passthrough.south_stage*/CLK]]]
}

# Root gates
# The partitions' gates and the coverage and front-end gates stand together in the middle of
# the spine's column, so that the free part of the core clock ends there and each gated
# branch starts from one point.
set die [$block getDieArea]
set root_x [expr {[[[$block findInst u_chan0] getBBox] xMax] + [dbu 350.0]}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match u_clock_control.* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $gates] != 6} { error "expected 6 root clock gates, found [llength $gates]" }
set index 0
foreach name $gates {
  set column [expr {$index % 3 - 1}]
  set row [expr {$index / 3}]
  [$block findInst $name] setLocation [expr {$root_x + $column * [dbu 12.0]}] [expr {$root_y + $row * [dbu 3.78]}]
  incr index
}
detailed_placement
puts [format "root gates: %d at (%.1f, %.1f) um" [llength $gates] [microns $root_x] [microns $root_y]]

# Clock trees
# The tree builder takes the partitions' insertion delay from their views and balances their
# registers against the top's. Each leaf buffer drives at most 8 pins, the kit's fanout limit.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

# Clock nets without a tree
# The tree builder can leave a clock with few sinks driven straight from its port or gate.
# Every such net gets a buffer, since each register's clock must come through the tree.
set mended 0
foreach source [concat \
    [lmap name {core_clk lite_clk pt_clk} { [$block findBTerm $name] getNet }] \
    [lmap name $gates { [[$block findInst $name] findITerm GCLK] getNet }]] {
  set sinks 0
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
        && ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] \
        && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$source getName] -buffer_name clkfix -net_name clkfix_net
    incr mended
  }
}
puts "clock nets without a tree: $mended mended"
report_arrivals "after the tree"

# Lite clock
# lite_clk comes from its own port with a short tree, while the core registers sit behind the
# root gates in the middle of the die. Delay cells at the lite root bring its registers to the
# core registers' mean arrival, so that the synchronous paths between the two see no skew.
set lite_root [[$block findBTerm lite_clk] getNet]
set lite_delays 0
while {1} {
  set gap [expr {[mean_arrival [top_registers core_clk]] - [mean_arrival [top_registers lite_clk]]}]
  if {$gap < 0.1 || $lite_delays >= 12} break
  set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -buffer_cell $cell -net [$lite_root getName] -buffer_name lite_delay -net_name lite_delay_net
  incr lite_delays
  detailed_placement
  estimate_parasitics -placement
}
puts [format "lite clock: %d delay cells, %.3f ns from the core registers" $lite_delays $gap]

# Memory test clock
# Release 2.2's coverage banks take their test registers from a gate of their own below the
# coverage gate, so that tree starts one gate later and ends earlier than the SRAMs' clock pins.
# Port B's read data is captured there, 7.8 ns after the SRAM's clock, and with the two trees
# apart from the coverage gate on, the derate costs the path about 0.15 ns. Delay cells at that
# gate's output bring its capture registers to 0.2 ns after the mean arrival at the SRAMs'
# clock pins, which the comparator's paths from the port A registers can spare.
set test_gate [$block findInst u_coverage.u_test_gate.u_cell]
if {$test_gate ne "NULL"} {
  set test_root [[$test_gate findITerm GCLK] getNet]
  set capture_pins [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match u_coverage.g_bank*u_ram.b_word* [get_full_name $pin]]} continue
    set pin
  }]
  set sram_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == B_CLK"] {
    if {![string match u_coverage.* [get_full_name $pin]]} continue
    set pin
  }]
  if {[llength $capture_pins] != 128 || [llength $sram_pins] != 4} {
    error "memory test clock: [llength $capture_pins] capture registers and [llength $sram_pins] SRAM clock pins"
  }
  set test_delays 0
  while {1} {
    set gap [expr {[mean_arrival $sram_pins] + 0.2 - [mean_arrival $capture_pins]}]
    if {$gap < 0.05 || $test_delays >= 8} break
    set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -net [$test_root getName] -buffer_name test_delay -net_name test_delay_net
    incr test_delays
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "memory test clock: %d delay cells, capture registers %.3f ns short of 0.2 ns after the SRAM clock pins" \
    $test_delays $gap]
}

# Pass-through clock
# One tree feeds both stages at the two ends of the die. Its balance is reported and held to
# 50 ps, since the port budgets on both sides count from the tree's mean arrival.
set north [mean_arrival [get_pins u_passthrough.north_stage*/CLK]]
set south [mean_arrival [get_pins u_passthrough.south_stage*/CLK]]
if {abs($north - $south) > 0.05} {
  error [format "pass-through stages %.3f and %.3f ns apart" $north $south]
}
report_arrivals "balanced"

# Partition outputs
# A partition's view allows its outputs 300 fF, which the long nets to the top's registers
# reach with the slow corner's extraction. Each output gets a buffer beside its pin, held
# there against the repairs, which would otherwise take it out again as adding delay.
set buffered 0
foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
  foreach iterm [[$block findInst $chan] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name partition_out -net_name partition_out_net
    incr buffered
  }
}
set_dont_touch [get_cells partition_out*]
detailed_placement
puts "partition outputs: $buffered buffered"

# Constraints behind the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -skip_pin_swap -hold_margin 0.1
detailed_placement
estimate_parasitics -placement

# Scan enable
# scan_en is held by case analysis in both modes, so the repairs leave its net alone. Its
# buffer tree is built from the port here, with the kit's fanout limit.
set scan_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
set widest 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend scan_nets $net
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]] && [$iterm isInputSignal]} {
      lappend queue [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
puts "scan_en: [llength $scan_nets] nets in its buffer tree, at most $widest pins on one"
if {$widest > 9} {
  repair_design {*}$case_port_options
  detailed_placement
}

# Antenna cells at the partitions
# The partition's abstract states no antenna areas, so a net across its edge can break the
# antenna rule in the merged layout while the router's check passes. Each net into a partition
# input gets a diode beside the pin, and each gate input that a partition output drives gets
# one beside that gate.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  upvar diode diode diodes diodes block block
  set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
  # The reset tree's nets are held against repairs, which also bars new connections.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
  foreach iterm [[$block findInst $chan] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $net [$box xMin] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq [$iterm getInst] || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna cells at the partitions: $diodes"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Results
report_design_area
report_arrivals "final"
report_clock_skew
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
# A diode counts as a load to the repairs, though not to the fanout limit, so a net
# into a partition can show one pin over the limit here.
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out/cts.odb
write_def $out/cts.def
