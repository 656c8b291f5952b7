# ============================================================================
# partition_chain_cut.tcl : chain 1 cut after its hundredth register
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

lassign [walk_chain [port_net {scan_in[1]}]] end registers error
set next [lindex $registers 100]
[$next findITerm SCD] disconnect

save_def
