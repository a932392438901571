# Flat timing of the top with its four partitions, at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib

# Netlists
# The partition comes in as a module, so that each copy is linked from its own netlist.
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier hma_top

# Parasitics of each level, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
  read_spef -path $instance $::env(FLAT_CHAN_SPEF)
}

# Every driver on a net must carry parasitics. The port B data outputs of the SRAMs and a
# few buffers drive nothing, and the annotation report lists them too.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads] > 0 && [incr unannotated] <= 10} {
    puts "flat timing: no parasitics on the net of [get_full_name $pin]"
  }
}
puts "flat timing: $unannotated connected drivers without parasitics"

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack across the hierarchy, and on the paths that cross a partition's edge
set partition_cells {}
set top_cells {}
foreach cell [all_registers] {
  if {[string match u_chan* [get_full_name $cell]]} {
    lappend partition_cells $cell
  } else {
    lappend top_cells $cell
  }
}
puts "flat timing: $corner, [llength $top_cells] registers in the top, [llength $partition_cells] in the partitions"

# Worst slack over every path group, or "none" where no path is timed
proc worst_slack_of {check args} {
  set slacks [lmap path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {[llength $slacks] == 0} { return "none" }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -digits 3 -fields {slew cap fanout}
report_checks -path_delay $check -digits 3 -group_path_count 1 -from $top_cells -to $partition_cells
report_checks -path_delay $check -digits 3 -group_path_count 1 -from $partition_cells -to [concat $top_cells [all_outputs]]
report_tns -$check -digits 3

set worst [worst_slack_of $check]
set into [worst_slack_of $check -from $top_cells -to $partition_cells]
set out_of [worst_slack_of $check -from $partition_cells -to [concat $top_cells [all_outputs]]]
puts "flat timing: $check at $corner: worst $worst ns, into the partitions $into ns, out of them $out_of ns"
source [file dirname [info script]]/flat_clocks.tcl
set clocks_failed [flat_clock_figures $check $corner]
if {$unannotated > 0 || $clocks_failed || $worst eq "none" || $worst < 0.0 || $into eq "none" || $into < 0.0
    || $out_of eq "none" || $out_of < 0.0} {
  puts "flat timing $check FAIL"
} else {
  puts "flat timing $check PASS"
}
