# ============================================================================
# partition_synchronizer_tail.tcl : chain 0 ending on a synchronizer's first stage
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

lassign [walk_chain [port_net {scan_in[0]}]] end registers error
[lindex $registers end] rename u_reset_sync.first_stage

save_def
