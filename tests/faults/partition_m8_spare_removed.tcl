# ============================================================================
# partition_m8_spare_removed.tcl : one spare NAND2 taken out of its cluster
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set spare [instance_of sg13g2_nand2_2 spare_*]
puts "removed [$spare getName]"
odb::dbInst_destroy $spare

save_def
