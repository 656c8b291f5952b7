# ============================================================================
# partition_table_moved.tcl : channel table moved 100 um off the east side
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

move_by [instance_of RM_IHPSG13_1P_512x64*] -100.0 0.0

save_def
