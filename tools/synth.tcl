# Synthesis of one level to a flat gate netlist for the layout flow
#
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder), THREADS, and optionally
# SYNTH_DONT_USE (extra cell patterns), SYNTH_PARAMS (NAME=VALUE words), SYNTH_LIBS (further
# Liberty files, such as a hardened block's view) and SYNTH_BLACKBOX (modules that stay
# instances, such as a hardened block).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
# The cells' views are the layout platform's, as the layout and sign-off read them. The slow
# Liberty comes first, since the first file sets the units, and the SRAM's last.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_LIBS)]} {
  foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
}

# Every register maps to the reset flop without Q_N, so that the layout can swap it for
# sg13g2_sdfrbpq_1 pin for pin. Latches, scan flops and clock gates are barred from mapping;
# the clock gates that the RTL instantiates stay.
set dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}
if {[info exists ::env(SYNTH_DONT_USE)]} { lappend dont_use {*}$::env(SYNTH_DONT_USE) }
set_dont_use $dont_use

# Registers are kept one for one with the RTL, and never stored inverted, so that the
# register-by-register equivalence checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set params {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach word $::env(SYNTH_PARAMS) { lappend params -parameter $word }
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) { lappend params -blackbox $module }
}
read_rtl -top $top {*}$params {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints

# Reports
report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
