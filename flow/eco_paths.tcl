# Worst setup and hold paths of one routed top at one corner, for the ECO's record

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
array set sram_corner {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
set corner $::env(PATHS_CORNER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_lef $::env(CHAN_VIEWS)/hma_chan.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
read_liberty $::env(CHAN_VIEWS)/hma_chan_$corner.lib

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

puts "paths: $::env(PATHS_NAME) $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
# The changed read data path into the lite slave
report_checks -path_delay max -to [get_pins -hierarchical {u_lite_slave.s_axil_rdata*/D}] -digits 3
report_checks -path_delay min -to [get_pins -hierarchical {u_lite_slave.s_axil_rdata*/D}] -digits 3
