# Placed design: constraints, endpoints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc verdict {name faults {details {}}} {
  global failures
  if {$faults == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name: $faults"
  foreach line [lrange $details 0 19] { puts "  $line" }
  if {[llength $details] > 20} { puts "  ... [expr {[llength $details] - 20}] more" }
}

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# The timer only warns on a pattern that finds no port, pin, cell, net or clock, so every
# warning or error while the constraints are read fails the check.
set sdc $::env(FLOW_SDC)
with_output_to_variable sdc_log {
  if {[catch {read_sdc $sdc} message]} { puts "ERROR $message" }
}
set sdc_faults [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR|not found}]
verdict "constraints of [file tail $sdc] match the design" [llength $sdc_faults] $sdc_faults

# Unconstrained endpoints and unclocked registers
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
set setup_faults [lsearch -all -inline -regexp [split $setup_log "\n"] {\S}]
verdict "every endpoint constrained and every register clocked" [llength $setup_faults] $setup_faults

# Legal placement of the cells
if {[catch {check_placement -verbose} message]} {
  verdict "legal placement" 1 [list $message]
} else {
  verdict "legal placement" 0
}

# Macros placed, on the row and site grid, inside the core and apart
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0
      || $x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults [format "%s at (%.3f %.3f) is off the site and row grid" \
      $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$x < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && $y < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend macro_faults "no macro found"
}
puts "[llength $macros] macros"
verdict "macros legal" [llength $macro_faults] $macro_faults

# Supply pins of every instance on a supply net of their own kind
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
puts "$supply_pins supply pins"
verdict "supply pins connected" [llength $supply_faults] $supply_faults

# Supply grids joined to every instance on them
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    verdict "grid of $net connected" 1 [list $message]
  } else {
    verdict "grid of $net connected" 0
  }
}

if {$failures > 0} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: all passed"
