# Abstract and timing view of the placed partition for the top level, one corner a session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

# The kit's SRAM has its fast view at -55 C, the cells at -40 C.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_db $::env(ABSTRACT_DB)

# A partition with a clock tree is timed with propagated clocks, and a routed one by
# extraction, else by placement estimates.
set tree 0
foreach cell [get_fanout -from [get_ports core_clk] -levels 1 -only_cells] {
  if {[get_full_name $cell] ne "" && [string match *buf* [get_property $cell ref_name]]} { set tree 1 }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $tree

# The constraints come without their driving cells, which the timing model would otherwise
# count into every arc from an input.
read_sdc $::env(ABSTRACT_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source [file join [file dirname [info script]] wire_rc.tcl]
# Parasitics of the routed partition with the capacitance of the corner, which the timing
# model is then made from
source [file dirname [info script]]/spef_scale.tcl
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/hma_chan_nominal.spef
  scaled_spef $out/hma_chan_nominal.spef $corner $out/hma_chan_$corner.spef
  file delete $out/hma_chan_nominal.spef
  read_spef $out/hma_chan_$corner.spef
} else {
  estimate_parasitics -placement
}
puts "partition view at $corner: clock tree $tree, routed $routed"

write_timing_model -library_name hma_chan_$corner -cell_name hma_chan $out/hma_chan_$corner.lib
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $out/hma_chan.lef
}
if {$routed && [string match slow* $corner]} {
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $out/hma_chan.v
}
