# Reset distribution of one level at one corner: stages, slew, recovery and removal

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RESET_CORNER)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
if {[info exists ::env(RESET_CHAN_VIEWS)]} {
  read_lef $::env(RESET_CHAN_VIEWS)/hma_chan.lef
  read_liberty $::env(RESET_CHAN_VIEWS)/hma_chan_$corner.lib
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(RESET_TOP)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# The tree from the root pin through buffers and inverters to its loads
set block [ord::get_db_block]
set root $::env(RESET_ROOT)
if {[string match */* $root]} {
  set net [[$block findITerm $root] getNet]
} else {
  set net [[$block findBTerm $root] getNet]
}
set queue [list [list $net 0]]
set stages 0
set buffers 0
set loads {}
set tree_pins {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend tree_pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|or2)_} $master]} {
      incr buffers
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      lappend queue [list [$output getNet] [expr {$depth + 1}]]
      set stages [expr {max($stages, $depth + 1)}]
    } elseif {![string match sg13g2_antenna* $master]} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

set worst_slew 0.0
set worst_pin ""
foreach name $tree_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "reset tree pin $name matches [llength $pin] pins" }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
set load_pins [get_pins $loads]
# One path for each path group: the registers' own checks, and the partitions' pin arcs
proc worst_path_slack {pins delay} {
  tcl::mathfunc::min {*}[lmap path [find_timing_paths -to $pins -path_delay $delay] { get_property $path slack }]
}
set recovery [worst_path_slack $load_pins max]
set removal [worst_path_slack $load_pins min]
puts [format "reset %s %s: %d loads, %d cells in the tree, %d stages, worst slew %.3f ns at %s, recovery %.3f ns, removal %.3f ns" \
  $::env(RESET_TOP) $corner [llength $loads] $buffers $stages $worst_slew $worst_pin $recovery $removal]
