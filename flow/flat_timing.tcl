# Flat timing of the top with its four partitions, in one mode at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
if {[llength $checks] == 0 || [llength [lsearch -all -inline -not -regexp $checks {^(max|min)$}]] > 0} {
  error "FLAT_CHECKS must list max, min or both, not '$checks'"
}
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

# Registers of each level, and the ends of the paths across a partition's edge
set partition_cells {}
set top_cells {}
foreach cell [all_registers] {
  if {[string match u_chan* [get_full_name $cell]]} {
    lappend partition_cells $cell
  } else {
    lappend top_cells $cell
  }
}
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set partition_scan_inputs [get_pins -of_objects $partition_cells -filter "name == SCD"]
set scan_outputs [get_ports {scan_out[*]}]
puts "flat timing: $mode at $corner, [llength $top_cells] registers in the top, [llength $partition_cells]\
  in the partitions, [llength $partition_scan_inputs] of them with a scan input"

# Path with the least slack over every path group, or "" where no path is timed
proc worst_path_of {check args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_of {path} {
  if {$path eq ""} { return "none" }
  format %.3f [get_property $path slack]
}

# Kind of a cell on a data path, by the names that synthesis and repair give
proc cell_kind {instance} {
  set leaf [lindex [split [get_full_name $instance] /] end]
  if {![string match sg13g2_* [get_property $instance ref_name]]} { return macro }
  if {[regexp {^hold[0-9]+$} $leaf]} { return hold }
  if {[regexp {^(rebuffer|load_slew|max_cap|max_length|fanout|split|wire)[0-9]+$} $leaf]} { return repair }
  if {[regexp {^(input|output|partition_out)[0-9]+$} $leaf]} { return port }
  return logic
}

# Clock edge that launches a path from a register's output: of the edges at the register's
# clock pins, the latest that is not after the output's arrival. Returns arrival and edge.
proc launch_edge {instance kind first} {
  set launch {}
  foreach pin [get_pins -of_objects $instance] {
    if {![get_property $pin is_register_clock]} continue
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${kind}_$edge]
      if {[string is double -strict $arrival] && $arrival <= $first + 1e-6
          && ([llength $launch] == 0 || $arrival > [lindex $launch 0])} {
        set launch [list $arrival $edge]
      }
    }
  }
  return $launch
}

# Where the time of a path goes: the launch, the cells by kind, the wires and the clocks.
# Prints the figures and returns the path line. A setup path names the two largest shares
# of its delay, adverse clock skew among them, as its limit. A hold path sets its data delay
# against the skew that the data has to cover.
proc describe_path {path check mode corner} {
  set kind [expr {$check eq "max" ? "max" : "min"}]
  set capture_kind [expr {$check eq "max" ? "min" : "max"}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]

  # Launch
  set launch_clock ""
  if {[get_property $start is_port]} {
    set data_start 0.0
    set shares [list [list $first [format "the input's arrival %.3f ns" $first]]]
  } else {
    set launcher [get_property $start instance]
    set launch [launch_edge $launcher $kind $first]
    if {[llength $launch] == 0} { error "no launching clock edge at [get_full_name $launcher]" }
    set data_start [lindex $launch 0]
    if {[lindex $launch 1] eq "rise"} { set launch_clock $data_start }
    set output [expr {$first - $data_start}]
    if {[cell_kind $launcher] eq "macro"} {
      set shares [list [list $output [format "the read time of %s %.3f ns" [get_property $launcher ref_name] $output]]]
    } else {
      set shares [list [list $output [format "clock to output %.3f ns" $output]]]
    }
  }

  # Cells and wires
  foreach group {logic repair hold port} {
    set delay($group) 0.0
    set count($group) 0
  }
  set wires 0.0
  set longest 0.0
  set longest_net ""
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set previous [lindex $points [expr {$index - 1}]]
    set pin [get_property $point pin]
    set from [get_property $previous pin]
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {![get_property $pin is_port] && ![get_property $from is_port]
        && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $from instance]]} {
      set group [cell_kind [get_property $pin instance]]
      if {$group eq "macro"} { set group logic }
      set delay($group) [expr {$delay($group) + $step}]
      incr count($group)
    } else {
      set wires [expr {$wires + $step}]
      if {$step > $longest} {
        set longest $step
        # A step that ends on a partition's boundary pin has no flat net: name the pin
        if {[catch {get_full_name [get_property $pin net]} longest_net]} {
          set longest_net "the pin [get_full_name $pin]"
        }
      }
    }
  }
  set names {logic "logic" repair "repair buffers" hold "hold delay cells" port "port and edge buffers"}
  foreach group {logic repair hold port} {
    if {$count($group) == 0} continue
    lappend shares [list $delay($group) [format "%s %.3f ns in %d %s" [dict get $names $group] $delay($group) \
      $count($group) [expr {$count($group) == 1 ? "cell" : "cells"}]]]
  }
  lappend shares [list $wires [format "wires %.3f ns (longest %.3f ns on %s)" $wires $longest $longest_net]]
  set data [expr {$last - $data_start}]
  set ranked [lsort -real -decreasing -index 0 $shares]

  # Clocks
  # Skew counts against a setup path when the capture clock comes early, and against a
  # hold path when it comes late.
  set skew ""
  set clock_text "no capture clock"
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne ""} {
    set capture_clock [get_property $clock_pin arrival_${capture_kind}_rise]
    set clock_text [format "capture clock %.3f ns" $capture_clock]
    if {$launch_clock ne ""} {
      set skew [expr {$check eq "max" ? $launch_clock - $capture_clock : $capture_clock - $launch_clock}]
      append clock_text [format ", launch clock %.3f ns" $launch_clock]
    }
  }
  puts [format "flat delays: %s %s at %s: data %.3f ns: %s; %s" $mode $check $corner $data \
    [join [lmap share $shares { lindex $share 1 }] ", "] $clock_text]

  if {$check eq "max"} {
    if {$skew ne "" && $skew > 0.0} {
      set ranked [lsort -real -decreasing -index 0 [concat $ranked [list [list $skew [format "clock skew %.3f ns" $skew]]]]]
    }
    set reason "limited by [lindex $ranked 0 1]"
    if {[llength $ranked] > 1} { append reason ", then [lindex $ranked 1 1]" }
  } else {
    set reason [format "data %.3f ns, mostly %s, against " $data [lindex $ranked 0 1]]
    append reason [expr {$skew eq "" ? $clock_text : [format "clock skew %.3f ns" $skew]}]
  }
  format "flat path: %s %s at %s: %.3f ns from %s to %s, %s" $mode $check $corner \
    [get_property $path slack] [get_full_name $start] [get_full_name $end] $reason
}

source [file dirname [info script]]/flat_clocks.tcl

# Each check in the order given: every slack at least zero, on the whole and on the paths
# and scan chains across a partition's edge
set verdicts {}
foreach check $checks {
  report_checks -path_delay $check -group_path_count 5 -format end
  report_checks -path_delay $check -digits 3 -fields {slew cap fanout}
  report_checks -path_delay $check -digits 3 -group_path_count 1 -from $top_starts -to $partition_cells
  report_checks -path_delay $check -digits 3 -group_path_count 1 -from $partition_cells -to $top_ends
  report_tns -$check -digits 3

  set worst [worst_path_of $check]
  set figures [list [slack_of $worst]]
  lappend figures [slack_of [worst_path_of $check -from $top_starts -to $partition_cells]]
  lappend figures [slack_of [worst_path_of $check -from $partition_cells -to $top_ends]]
  lappend figures [slack_of [worst_path_of $check -from $top_starts -to $partition_scan_inputs]]
  lappend figures [slack_of [worst_path_of $check -from $partition_cells -to $scan_outputs]]
  puts [format "flat timing: %s %s at %s: worst %s ns, into the partitions %s ns, out of them %s ns,\
    scan chains in %s ns and out %s ns" $mode $check $corner {*}$figures]
  set failed [flat_clock_figures $check $mode $corner]
  # Paths between the core and lite clocks, whose slack bounds the arrival difference that
  # the chip may leave between the two clock pins (a figure, not a check of its own)
  set crossing {}
  foreach {from to} {core_clk lite_clk lite_clk core_clk} {
    lappend crossing [format "%s to %s %s ns" $from $to \
      [slack_of [worst_path_of $check -from [get_clocks $from] -to [get_clocks $to]]]]
  }
  puts "flat crossing: $mode $check at $corner: [join $crossing {, }]"
  if {$worst ne ""} { puts [describe_path $worst $check $mode $corner] }
  foreach figure $figures {
    if {$figure eq "none" || $figure < 0.0} { set failed 1 }
  }
  if {$unannotated > 0} { set failed 1 }
  lappend verdicts "flat timing $mode $check [expr {$failed ? "FAIL" : "PASS"}]"
}
puts [join $verdicts \n]
