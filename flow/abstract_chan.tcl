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

# The constraints come without their driving cells, which the timing model would otherwise
# count into every arc from an input.
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hma_chan_$corner -cell_name hma_chan $out/hma_chan_$corner.lib
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $out/hma_chan.lef
}
