# Netlist of a placed or routed partition for the simulator, and its layout for the power
# report, both from the one database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(NETLIST_DB)

# Fill cells have no function and no model pins to drive
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(NETLIST_OUT)
write_def $::env(NETLIST_DEF)
