# Routing layers and global routing capacity of the top level, for placement and routing

# Signals stay on Metal2 to Metal5: TopMetal1 in the spine and TopMetal2 are the grid's, and
# the grid alone already fills TopMetal1 there to the layer's density limit.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The top's cells fill about a tenth of the spine, so pin access takes little of any layer,
# and the lane and the channels need their tracks.
set_global_routing_layer_adjustment Metal2-Metal5 0.15
