# Placement: first placement, scan chains, port buffers, timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_FLOORPLAN)
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer

# Placement for the chains
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage stitched

# Port buffers
buffer_ports

# Timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# Reset distribution
source [file join [file dirname [info script]] reset_tree.tcl]
# The tree starts behind the port's own buffer, which is made strong enough for the root net.
set port_buffer [[lindex [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
$port_buffer setDoNotTouch 1
build_reset_tree [flatten_reset_net [[$port_buffer findITerm X] getNet]] reset_tree \
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Supplies of the cells added by placement
global_connect

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage place
