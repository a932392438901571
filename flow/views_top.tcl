# Hand-off views of the routed top level, one corner a session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set chan_views $::env(CHAN_VIEWS)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

# The kit's SRAM has its fast view at -55 C, the cells at -40 C.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_lef $chan_views/hma_chan.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_liberty $chan_views/hma_chan_$corner.lib
read_db $::env(VIEWS_DB)

# Timing on the built trees and the extracted wires
# The constraints come without their driving cells, which the timing model would otherwise
# count into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Parasitics, with the capacitance of the corner, which the timing model is then made from
source [file dirname [info script]]/spef_scale.tcl
write_spef $out/hma_top_nominal.spef
scaled_spef $out/hma_top_nominal.spef $corner $out/hma_top_$corner.spef
file delete $out/hma_top_nominal.spef
read_spef $out/hma_top_$corner.spef
puts "top view at $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing model and abstract
write_timing_model -library_name hma_top_$corner -cell_name hma_top $out/hma_top_$corner.lib
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $out/hma_top.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $out/hma_top.v
}
