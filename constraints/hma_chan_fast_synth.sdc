# hma_chan release 2.0, synthesis
source [file join [file dirname [info script]] hma_chan_fast_func.sdc]
# The layout's extraction reads the long datapaths about 0.4 ns slower than synthesis
# estimates them, so synthesis maps against 0.5 ns more setup uncertainty
set_clock_uncertainty -setup 0.7913 [get_clocks core_clk]
