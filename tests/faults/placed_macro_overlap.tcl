# ============================================================================
# placed_macro_overlap.tcl : bank 1 placed on top of bank 0
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_db

set bank0 [instance_of RM_IHPSG13_1P_512x32* {*g_bank\\\[0\\\]*}]
set bank1 [instance_of RM_IHPSG13_1P_512x32* {*g_bank\\\[1\\\]*}]
$bank1 setPlacementStatus PLACED
$bank1 setLocation {*}[$bank0 getLocation]

save_db
