# ============================================================================
# placed_supply_open.tcl : one cell's VDD pin left open
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_db

[[instance_of sg13g2_buf_*] findITerm VDD] disconnect

save_db
