# Clock insertion delay and skew across the hierarchy, sourced by flat_timing.tcl
#
# For each clock, the arrival of its rising edge at every register and SRAM clock pin, late
# for a setup check and early for a hold check, derates included: the range at the top's own
# pins, the range at the partitions' pins, and the skew as the spread over both. A clock that
# reaches no pin, or a pin without an arrival, fails the check.

proc flat_clock_figures {check mode corner} {
  set kind [expr {$check eq "max" ? "max" : "min"}]
  set failed 0
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set arrivals(top) {}
    set arrivals(partition) {}
    set missing 0
    foreach pin [all_registers -clock $name -clock_pins] {
      set arrival [get_property $pin arrival_${kind}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr missing
        continue
      }
      if {[string match u_chan* [get_full_name $pin]]} {
        lappend arrivals(partition) $arrival
      } else {
        lappend arrivals(top) $arrival
      }
    }
    set all [concat $arrivals(top) $arrivals(partition)]
    if {[llength $all] == 0 || $missing > 0} {
      puts "flat clock: $name in $mode at $corner: [llength $all] clock pins with an arrival, $missing without"
      set failed 1
      continue
    }
    set line "flat clock: $name in $mode at $corner ($kind arrival)"
    foreach group {top partition} {
      set values $arrivals($group)
      if {[llength $values] == 0} {
        append line ", $group none"
      } else {
        append line [format ", %s %d pins %.3f to %.3f ns" $group [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
    append line [format ", skew %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $line
  }
  return $failed
}
