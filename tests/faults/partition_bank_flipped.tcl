# ============================================================================
# partition_bank_flipped.tcl : bank 2 turned with its pins to the south
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set bank [instance_of RM_IHPSG13_1P_512x32* {*g_bank\\\[2\\\]*}]
$bank setPlacementStatus PLACED
$bank setOrient R0

save_def
