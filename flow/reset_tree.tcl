# Reset distribution
#
# The synchronized reset drives some 3,000 asynchronous clears. Left to repair_design, the
# net became a chain of up to 45 buffers in series, so the tree is built here on purpose
# from the placed loads: the loads are cut into groups of at most eight by repeated median
# cuts, each group gets a buffer at its centre, and the buffers are grouped the same way,
# level by level, until the root drives eight or fewer. A pin listed as a single load gets
# a buffer of its own beside it. The placer's legalization moves each buffer into a row.
# The tree is then held against the repairs, which would otherwise rebuffer every net ahead
# of a reset pin.

proc reset_tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most $fanout points, each point {x y payload}
proc reset_tree_groups {points fanout} {
  set count [llength $points]
  if {$count <= $fanout} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # Cuts at whole groups keep the buffers full, down to the last two groups
  if {$count > 2 * $fanout} {
    set cut [expr {$fanout * int(ceil($count / (2.0 * $fanout)))}]
  } else {
    set cut [expr {($count + 1) / 2}]
  }
  return [concat [reset_tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
            [reset_tree_groups [lrange $sorted $cut end] $fanout]]
}

proc reset_tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# build_reset_tree NET PREFIX CELLS SINGLE_PINS ROOT_CELL: CELLS by level from the leaves, the
# last for every level above, and a ROOT_CELL beside the net's driver if one is named
proc build_reset_tree {net prefix cells single_pins {root_cell ""} {fanout 8}} {
  set db [ord::get_db]
  set masters [lmap cell $cells { $db findMaster $cell }]
  set leaf [lindex $masters 0]
  set index 0
  set points {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    lassign [reset_tree_point $iterm] x y
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$name in $single_pins} {
      set buffer [reset_tree_buffer ${prefix}_pin[incr index] $leaf $x $y]
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
      set iterm [$buffer findITerm A]
    }
    lappend points [list $x $y $iterm]
  }
  set level 0
  set buffers 0
  while {[llength $points] > $fanout} {
    incr level
    set master [lindex $masters [expr {min($level, [llength $masters]) - 1}]]
    set next {}
    foreach group [reset_tree_groups $points $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set buffer [reset_tree_buffer ${prefix}_l${level}_[incr buffers] $master $x $y]
      set output [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set points $next
  }
  set root $net
  if {$root_cell ne ""} {
    lassign [reset_tree_point [$net getFirstOutput]] x y
    set buffer [reset_tree_buffer ${prefix}_root [$db findMaster $root_cell] $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
  }
  foreach point $points {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $root setDoNotTouch 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  puts [format "reset tree: %s, %d loads, %d buffers beside single pins, %d buffers in %d levels, root fanout %d" \
    [$root getName] $loads [llength $single_pins] $buffers $level [llength $points]]
}

# Buffers that synthesis or placement put on the net are taken out first, so that every load
# hangs on the root net.
proc flatten_reset_net {net} {
  set block [ord::get_db_block]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set queue [list $net]
  set buffers {}
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $net} { odb::dbNet_destroy $output }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "reset tree: [llength $buffers] buffers taken out of [$net getName]"
  return $net
}
