# Worst setup slack of each class of path at the slow corner, for the timing budget and for
# closure by class. Reads a stage's database (CLASS_DB, an .odb of the layout flow or a DEF of
# the top), the functional constraints (CLASS_SDC) and, once the tree is built, propagated
# clocks. A class that matches no endpoint is printed as such, never as a slack.

set level $::env(CLASS_LEVEL)
if {$level eq "hma_chan"} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(CLASS_DB)
} else {
  source [file join [file dirname [info script]] top_setup.tcl]
  read_def $::env(CLASS_DB)
}
source [file join [file dirname [info script]] wire_rc.tcl]
if {$level ne "hma_chan"} {
  source [file join [file dirname [info script]] top_routing.tcl]
}
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the port registers once the tree is built
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {$::clock_tree_built} {
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
  read_sdc $::env(CLASS_SDC)
} else {
  read_sdc $::env(CLASS_SDC)
}

# Classes by endpoint
# Each entry is a name and the endpoint pins, in the order of the budget's table.
proc data_pins {pattern} {
  return [get_pins -quiet -hierarchical $pattern -filter "direction == input"]
}
if {$level eq "hma_chan"} {
  set classes [list \
    "SRAM read capture" [data_pins g_bank*read_word*/D] \
    "bank accumulate loop" [concat [data_pins g_bank*write_sum*/D] [data_pins g_bank*overflow*/D] \
      [data_pins g_bank*u_macro/B_DIN*]] \
    "bank forwarding decode and read issue" [concat [data_pins g_bank*read_valid*/D] [data_pins g_bank*read_addr*/D] \
      [data_pins g_bank*read_term*/D] [data_pins g_bank*read_use*/D] [data_pins g_bank*u_macro/A_ADDR*] \
      [data_pins g_bank*u_macro/A_MEN]] \
    "background evaluator" [data_pins u_background*/D] \
    "refit engine" [data_pins u_refit*/D] \
    "ring sums" [data_pins u_ring*/D] \
    "output ports" [all_outputs]]
} else {
  set classes [list \
    "coverage SRAM read capture" [data_pins u_coverage*read_word*/D] \
    "coverage accumulate loop" [concat [data_pins u_coverage*write_sum*/D] [data_pins u_coverage*overflow*/D] \
      [data_pins u_coverage*u_macro/B_DIN*]] \
    "CORDIC stages" [data_pins u_cordic*/D] \
    "footprint and scatter" [concat [data_pins u_footprint*/D] [data_pins u_scatter*/D]] \
    "readout" [data_pins u_readout*/D] \
    "readout output ports" [get_ports {m_axis_*} -filter "direction == output"] \
    "AXI4-Lite slave and registers" [concat [data_pins u_lite_slave*/D] [data_pins u_registers*/D]] \
    "spine crossings into the partitions" [get_pins -quiet u_chan*/* -filter "direction == input"] \
    "pass-through" [data_pins u_passthrough*/D]]
}

puts "class slack: $level, [file tail $::env(CLASS_DB)], clocks $clocks"
foreach {name pins} $classes {
  if {[llength $pins] == 0} {
    puts [format "class slack: %-40s no endpoint" $name]
    continue
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "class slack: %-40s %5d endpoints, none timed" $name [llength $pins]]
    continue
  }
  set path [lindex $paths 0]
  puts [format "class slack: %-40s %5d endpoints, worst %7.3f ns at %s" $name [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
