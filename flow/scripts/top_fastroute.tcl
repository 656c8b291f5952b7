# ============================================================================
# top_fastroute.tcl : top routing layers and global-route capacity
# ============================================================================

# Signals on Metal2 to TopMetal1 outside the partitions; TopMetal2 is supply
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
