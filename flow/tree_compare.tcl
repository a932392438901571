# Clock tree of a placed partition as the flow builds it, with the cells that it picks and the
# loads of its leaves. TREE_BUFFERS and TREE_SKEW replace the flow's cell list and skew bound.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TREE_PLACED)
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

if {[info exists ::env(TREE_BUFFERS)]} { set clock_buffers $::env(TREE_BUFFERS) }
if {[info exists ::env(TREE_SKEW)]} { set clock_max_skew $::env(TREE_SKEW) }
puts "tree settings: cells $clock_buffers, skew bound $clock_max_skew ns"
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# Cells of the tree by master, leaves by master and fanout
proc tree_cell {inst} {
  set name [$inst getName]
  expr {[string match clkbuf* $name] || [string match CTS* $name]}
}

set inner [dict create]
set leaves [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![tree_cell $inst]} continue
  set master [[$inst getMaster] getName]
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![tree_cell [$load getInst]]} { incr sinks }
    }
  }
  if {$sinks == 0} {
    dict incr inner $master
  } else {
    dict incr leaves "$master $sinks"
  }
}
if {[dict size $leaves] == 0} { error "tree: no leaf cells found" }

foreach master [lsort [dict keys $inner]] {
  puts "tree inner: $master [dict get $inner $master]"
}
foreach key [lsort -dictionary [dict keys $leaves]] {
  lassign $key master fanout
  puts "tree leaf: $master fanout $fanout [dict get $leaves $key]"
}
