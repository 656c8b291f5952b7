# ============================================================================
# abstract_lef.tcl : abstract of a saved layout before routing
# ============================================================================
# The outline, pins and blocked layers are final once the pins are placed,
# so the level above can start its floorplan from a placed database.

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
