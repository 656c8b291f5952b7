# ============================================================================
# top_global_route.tcl : TopMetal1 capacity, then partition diodes
# ============================================================================

# The floorplan's reserves stay in force for the placer. A gcell of the
# global route is 7.2 um wide and holds three TopMetal1 tracks at 2.28 um,
# so a reserve of 0.15 rounds to a whole track, a third of the layer.
# TopMetal1 carries no cell pins, only long wires, so the global route
# counts all of its tracks.
set_global_routing_layer_adjustment TopMetal1 0.0

source [file join [file dirname [info script]] top_partition_diodes.tcl]
