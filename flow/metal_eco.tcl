# Metal-only change of the release number on a routed top
#
# Each bit of the release number is a pair of tie cells, one of each value, beside each
# other. The bit's load net moves to whichever tie of the pair has the requested value. The
# session starts from the DEF, turns every other net's wires into fixed special wires so that
# the router can neither move nor reuse them, and routes the moved nets alone within the
# layers it is given. metal_splice.py then puts those nets' wiring into the start DEF.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(METAL_OUT)
if {![regexp {^0[xX][0-9a-fA-F]{1,4}$} $::env(METAL_NUMBER)]} {
  puts "metal FAIL: release number $::env(METAL_NUMBER) is not written as 0x and one to four hex digits"
  error "metal: bad release number"
}
set number [expr {$::env(METAL_NUMBER)}]
set top_layer $::env(METAL_TOP_LAYER)
set bottom_layer $::env(METAL_BOTTOM_LAYER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $::env(CHAN_VIEWS)/hma_chan.lef
read_def $::env(METAL_START_DEF)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$tech findLayer $top_layer] eq "NULL"} { error "metal: no layer $top_layer" }

# Release tie pairs, found by name and told apart by their loads
array set value {sg13g2_tiehi 1 sg13g2_tielo 0}
array set output {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
array set pair {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lite_slave\.u_release\.g_bit\[(\d+)\]\.} $name -> bit]} {
    lappend pair($bit) $inst
  }
}

proc load_count {net} {
  if {$net eq "NULL"} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set moves {}
set problems {}
for {set bit 0} {$bit < 16} {incr bit} {
  set want [expr {($number >> $bit) & 1}]
  set members [expr {[info exists pair($bit)] ? $pair($bit) : {}}]
  set drivers {}
  set open {}
  set dangling {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![info exists value($master)]} {
      lappend problems "bit $bit: [$inst getName] is $master, not a tie cell"
      continue
    }
    set net [[$inst findITerm $output($master)] getNet]
    if {[load_count $net] > 0} {
      lappend drivers $inst
    } elseif {$net eq "NULL"} {
      lappend open $inst
    } else {
      lappend dangling "[$inst getName] drives [$net getName], which has no load"
    }
  }
  if {[llength $drivers] != 1} {
    lappend problems "bit $bit: [llength $drivers] ties of the pair drive a load, not one"
    continue
  }
  set driver [lindex $drivers 0]
  if {$value([[$driver getMaster] getName]) == $want} continue

  # The bit changes, so it needs an open tie of the other value beside its tie.
  foreach text $dangling { lappend problems "bit $bit: $text" }
  set spares {}
  foreach inst $open {
    if {$value([[$inst getMaster] getName]) == $want} { lappend spares $inst }
  }
  if {[llength $spares] == 1} {
    set spare [lindex $spares 0]
    set driver_box [$driver getBBox]
    set spare_box [$spare getBBox]
    if {[$spare_box yMin] != [$driver_box yMin] || [$spare getOrient] ne [$driver getOrient]
        || ([$spare_box xMin] != [$driver_box xMax] && [$spare_box xMax] != [$driver_box xMin])} {
      lappend problems "bit $bit: the spare [$spare getName] does not abut [$driver getName] in its row and orientation"
    } else {
      lappend moves [list $bit $driver $spare]
    }
  } elseif {[llength $open] == 0} {
    lappend problems "bit $bit: no open spare beside [$driver getName]"
  } elseif {[llength $spares] == 0} {
    lappend problems "bit $bit: the spare [[lindex $open 0] getName] is [[[lindex $open 0] getMaster] getName], the tie's own value"
  } else {
    lappend problems "bit $bit: [llength $spares] open spares of value $want"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems { puts "metal FAIL: $problem" }
  error "metal: the release number [format 0x%04X $number] needs a change below the metal layers"
}
if {[llength $moves] == 0} {
  puts "metal FAIL: the layout already has release number [format 0x%04X $number]"
  error "metal: nothing to change"
}

# Reconnection
set moved_nets {}
foreach move $moves {
  lassign $move bit driver spare
  set driver_pin [$driver findITerm $output([[$driver getMaster] getName])]
  set spare_pin [$spare findITerm $output([[$spare getMaster] getName])]
  set net [$driver_pin getNet]
  $driver_pin disconnect
  $spare_pin connect $net
  lappend moved_nets $net
  puts [format "metal move: bit %d net %s from %s %s to %s %s" $bit [$net getName] \
    [$driver getName] [[$driver getMaster] getName] [$spare getName] [[$spare getMaster] getName]]
}

# Held wires
# A via's origin is where its own box puts it, since the shape gives only the box.
proc via_origin {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set box [$via getBBox]
  return [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

set held_nets {}
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $moved_nets $net] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [via_origin $shape] via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "metal held: [llength $held_nets] nets, $held_shapes shapes"

foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Routing of the moved nets alone
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/route_drc.rpt -verbose 1

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $report
}
set failed 0
foreach net $moved_nets {
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [lindex [via_origin $shape] 0]
        foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  puts "metal route: net [$net getName] on [expr {$layers eq {} ? "no layer" : [join $layers {, }]}]"
  if {$wire eq "NULL"} { set failed 1 }
}
puts "metal route: $violations violations with signal layers $bottom_layer to $top_layer"
if {$failed || $violations > 0} { error "metal: the moved nets could not be routed up to $top_layer" }

# The held wires are dropped again before writing: metal_splice.py takes only the moved nets
# from this DEF, and the writer refuses some of the held patches as special wires.
foreach net $held_nets {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $out/scratch.def
set listing [open $out/moved.txt w]
foreach net $moved_nets { puts $listing [$net getName] }
close $listing
puts "metal: [llength $moves] bits moved for release number [format 0x%04X $number]"
