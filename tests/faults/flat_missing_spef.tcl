# ============================================================================
# flat_missing_spef.tcl : partition parasitics missing
# ============================================================================

file delete $::env(FLAT_PARTITION_SPEF)
