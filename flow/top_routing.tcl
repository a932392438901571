# Routing layers and global routing capacity of the top level, for placement and routing

# Signals may reach TopMetal2. The grid takes most of TopMetal1 in the spine and of
# TopMetal2, so the router uses them only where the lower layers run short.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
# The top's cells fill about a tenth of the spine, so pin access takes little of any layer,
# while the lane and the channels need their tracks. The adjustments of a dense block (0.65
# on Metal2, 0.5 on Metal3) left thousands of gcells short here, and 0.15 left the lane's
# edge one track short after the clock tree.
set_global_routing_layer_adjustment Metal2-TopMetal2 0.10
