# Power of the placed or routed partition at the typical corner, from the activity of a
# simulation of its own netlist, in OpenROAD's timer on the layout tool's DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage $::env(POWER_STAGE)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] hma_chan.tcl]

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)

# Stage
# The stage is named by the caller and must agree with the layout, so that a placed layout
# is never read as routed or the reverse.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed != ($stage eq "route")} {
  error "placed power: $::env(POWER_DEF) is [expr {$routed ? {routed} : {not routed}}], not a $stage layout"
}

# Constraints
# The placed partition has no clock tree yet, so its clocks stay ideal.
set ::clock_tree_built $routed
read_sdc $::env(POWER_SDC)
if {$routed} { set_propagated_clock [all_clocks] }
source [file join [file dirname [info script]] wire_rc.tcl]

# Parasitics
# A routed layout takes the SPEF that the layout tool extracted from the same database.
if {$routed} {
  read_spef $::env(POWER_SPEF)
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer
  estimate_parasitics -placement
}
report_parasitic_annotation -report_unannotated

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "placed power: activity of [file tail $::env(POWER_SAIF)] under $::env(POWER_SCOPE)"
report_activity_annotation

# Power
puts "placed power: $stage, clocks [expr {$routed ? {propagated} : {ideal}}], [file tail $::env(POWER_DEF)]"
report_power -digits 6
