# ============================================================================
# top_channel_wide.tcl : east partitions moved 20 um east
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

move_by [instance u_partition1] 20.0 0.0
move_by [instance u_partition3] 20.0 0.0

save_def
