# Top-level scan chains, stitched by location after a first placement
#
# Chains 16 to 19 take the core_clk flops, chain 20 the lite_clk flops and chain 21 the
# pt_clk flops. Chains 0 to 15 run through the partitions and are wired in the RTL.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cell [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set band_height 60.0

proc net_of {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A synchronizer's first stage, by the register name of the synchronizer wrapper
proc first_stage {inst} {
  string match {*sync.stage1*} [$inst getName]
}

# Snake order: bands across the spine, alternately west to east and back, from south to north
proc snake {insts} {
  global dbu band_height
  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($band_height * $dbu))}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }
}

# The chain's last flop drives the scan output. The RTL ties the top's own scan outputs low,
# so the port moves from the tie's net onto the last flop's output, and an unused tie goes.
proc finish_chain {chain last} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect [net_of $last Q]
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  set loads 0
  set tie ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    odb::dbNet_destroy $old
    if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
}

foreach {clock chains} {core_clk {16 17 18 19} lite_clk {20} pt_clk {21}} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst getMaster] eq $scan_cell} { lappend flops $inst }
  }
  set order [snake $flops]

  # A second stage follows its first, so that no chain ends on a first stage
  set firsts [lmap inst $order { if {![first_stage $inst]} continue; set inst }]
  foreach first $firsts {
    set second ""
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if {$next ne $first && [[$iterm getMTerm] getName] eq "D" && [$next getMaster] eq $scan_cell} {
        set second $next
      }
    }
    if {$second eq ""} { error "synchronizer stage [$first getName] has no second stage" }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }

  # Chains of equal length, each cut moved past a first stage where needed
  set count [llength $order]
  set start 0
  set index 0
  foreach chain $chains {
    incr index
    set end [expr {$index * $count / [llength $chains] - 1}]
    while {[lindex $order $end] in $firsts} { incr end }
    set members [lrange $order $start $end]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      $scd connect $previous
      set previous [net_of $inst Q]
    }
    finish_chain $chain [lindex $members end]
    puts "scan: chain $chain ($clock) has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    set start [expr {$end + 1}]
  }
  if {$start != $count} { error "scan: $clock flops left out of the chains" }
}

set open {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_cell && [[$inst findITerm SCD] getNet] eq "NULL"} { lappend open [$inst getName] }
}
if {[llength $open]} { error "scan: [llength $open] flops on no chain, such as [lindex $open 0]" }
