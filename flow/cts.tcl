# Clock tree: core clock tree, port budgets from the tree, timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_PLACED)
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at
# most. The skew bound keeps the port registers near the mean arrival that the port
# budgets count from.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# Port budgets
# The constraints count the port delays from the mean clock arrival at the registers, which
# exists only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
set_sram_hold_margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Reset and scan enable trees
foreach port {rst_n scan_en} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "tree $port: $sinks sinks, $buffers buffers and inverters, fanout at most $widest"
}

save_stage cts
