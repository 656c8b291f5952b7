# ============================================================================
# partition_plain_register.tcl : one flip-flop without scan
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_register

save_def
