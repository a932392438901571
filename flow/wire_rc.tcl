# Wire and via resistance for estimates and extraction

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform gives the cuts a tenth of the resistance that the technology LEF states, and
# the sign-off extraction takes the LEF's, so the flow does too (kilohms).
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
