# ============================================================================
# top_partition_turned.tcl : north-east partition turned R0
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set partition [instance u_partition1]
$partition setPlacementStatus PLACED
$partition setOrient R0

save_def
