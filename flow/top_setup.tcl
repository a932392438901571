# Libraries and constraints shared by the top-level layout steps

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(TOP_OUT)
set chan_views $::env(CHAN_VIEWS)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_lef $chan_views/hma_chan.lef

# Corners
# Placement works at the slow corner alone. From the clock tree on, steps that repair hold
# set TOP_CORNERS to "slow fast" and get both. The kit's SRAM has its fast view at -55 C.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner_name {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner_name($corner).lib
    read_liberty -corner $corner $chan_views/hma_chan_$corner_name($corner).lib
  }
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty $chan_views/hma_chan_slow_1p08V_125C.lib
}

# Every register stays the specification's scan flop, so repair may not resize it, and no
# latch or clock gate is added.
set_dont_use {
  sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}

# Options of the layout tool's own, which tools/ gives where the tool has them
set tree_options {}
set case_port_options {}
set extract_options {}
set tool_options [file dirname [info script]]/../tools/pnr_options.tcl
if {[file exists $tool_options]} { source $tool_options }
