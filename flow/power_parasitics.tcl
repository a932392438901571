# Extracted parasitics of a routed partition at the typical corner, for the power report

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(PARASITICS_OUT)
source [file join [file dirname [info script]] hma_chan.tcl]
source [file join [file dirname [info script]] spef_scale.tcl]

# The Liberty files set the units of wire_rc.tcl's resistances (kilohms)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(PARASITICS_DB)

# Routed database only
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "placed power: $::env(PARASITICS_DB) is not routed"
}

source [file join [file dirname [info script]] wire_rc.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nominal.spef
scaled_spef $out/nominal.spef typ_1p20V_25C $out/typ_1p20V_25C.spef
file delete $out/nominal.spef
