# ============================================================================
# fastroute.tcl : routing layers and global-route capacity
# ============================================================================

# Signals on Metal2 to Metal5, power alone on TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
