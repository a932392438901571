# Routing layers and global routing capacity of the top level, for placement and routing

# Signals may reach TopMetal1, which the router uses only where the lower layers run short.
# TopMetal2 is the grid's alone: its 20 um straps need 5 um to a neighbour over a run of
# 50 um (TM2.bR), which the router's rules do not know, and a signal there broke it twice.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
# The top's cells fill about a tenth of the spine, so pin access takes little of any layer,
# while the lane and the channels need their tracks. The adjustments of a dense block (0.65
# on Metal2, 0.5 on Metal3) left thousands of gcells short here, and 0.15 left the lane's
# edge one track short after the clock tree.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.10
