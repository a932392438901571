# hma_chan release 2.0, layout flow

# Functional constraints with the test controls left free, so that placement and repair
# see the scan enable's fan-out and time the shift paths through the scan inputs. The
# sign-off modes hold both controls by case analysis.
source [file join [file dirname [info script]] hma_chan_fast_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
