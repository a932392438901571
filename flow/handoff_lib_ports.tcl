# Worst slack at each port of the top at one corner, from the routed netlist or from its Liberty

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(HANDOFF_CORNER)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
if {$::env(HANDOFF_SIDE) eq "routed"} {
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_lef $::env(HANDOFF_CHAN)/hma_chan.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  read_liberty $::env(HANDOFF_CHAN)/hma_chan_$corner.lib
  read_verilog $::env(HANDOFF_NETLIST)
  link_design hma_top
  read_spef $::env(HANDOFF_SPEF)
} else {
  # The Liberty cell alone under a wrapper with the same ports, timed as the chip will time it
  read_lef $::env(HANDOFF_LEF)
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_MODEL)
  link_design hma_top_model
}
read_sdc $::env(HANDOFF_SDC)

proc worst_slack {args} {
  set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1] { get_property $path slack }]
  if {![llength $slacks]} { return none }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set out [open $::env(HANDOFF_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set checks {setup_rise -rise_from max setup_fall -fall_from max hold_rise -rise_from min hold_fall -fall_from min}
  } else {
    set checks {max_rise -rise_to max max_fall -fall_to max min_rise -rise_to min min_fall -fall_to min}
  }
  foreach {check edge delay} $checks {
    puts $out "$name,$check,[worst_slack $edge $port -path_delay $delay]"
  }
}
close $out
puts "port slacks: [llength [get_ports *]] ports, $::env(HANDOFF_SIDE) at $corner, in $::env(HANDOFF_OUT)"
