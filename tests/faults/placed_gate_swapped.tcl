# ============================================================================
# placed_gate_swapped.tcl : one NAND gate of the placed netlist made a NOR
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_db

[instance_of sg13g2_nand2_1] swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]

save_db
