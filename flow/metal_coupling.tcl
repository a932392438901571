# Coupled parasitics of a routed top, for the nets beside a metal change

source [file dirname [info script]]/top_setup.tcl

read_db $::env(COUPLING_DB)
source [file join [file dirname [info script]] wire_rc.tcl]
set_thread_count $::env(THREADS)

# The flow's own extraction lumps coupling to ground; here each pair is kept.
extract_parasitics -cc_model 12 -coupling_threshold 0.001 -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(COUPLING_SPEF)
