# Scan chains stitched by location after a first placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_cell [$db findMaster $scan_master]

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

# Snake order: bands of scan_bin_height across the core, alternately west to east and back
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_cell} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($scan_bin_height * $dbu))}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]

# A synchronizer's second stage follows its first, so that a chain never ends on a first stage
set first_stages {}
foreach inst $order {
  if {[string match $sync_first_stage_pattern [$inst getName]]} { lappend first_stages $inst }
}
foreach first $first_stages {
  set q [[$first findITerm Q] getNet]
  set second ""
  foreach iterm [$q getITerms] {
    if {[$iterm getInst] ne $first && [[$iterm getMTerm] getName] eq "D"
        && [[$iterm getInst] getMaster] eq $scan_cell} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} { error "synchronizer stage [$first getName] has no second stage" }
  set order [lsearch -all -inline -not -exact $order $second]
  set at [lsearch -exact $order $first]
  set order [linsert $order [expr {$at + 1}] $second]
}

# Chains of equal length, each cut moved past a first stage where needed
set count [llength $order]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains - 1}]
  while {[lindex $order $end] in $first_stages} { incr end }
  set members [lrange $order $start $end]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [net_of $inst Q]
  }

  # The output keeps its port buffer; only the tie behind it is replaced
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    $input disconnect
    $input connect $previous
  } else {
    # A tie or nothing drives the port: the port moves onto the last flop's output net, and
    # the tie net, which may feed other pins, loses the port's name
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
    if {[llength [$out_net getITerms]] > 1} {
      $out_net rename "tie_net_scan_out_$chain"
    } else {
      if {$driver ne ""} { $driver disconnect }
      odb::dbNet_destroy $out_net
    }
  }
  puts "scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  set start [expr {$end + 1}]
}

# Ties left without loads go
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    break
  }
}
