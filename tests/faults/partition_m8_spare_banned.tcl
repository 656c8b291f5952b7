# ============================================================================
# partition_m8_spare_banned.tcl : a banned AND-OR-invert cell among the spares
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set spare [instance_of sg13g2_inv_2 spare_*]
regexp {^spare_(\d+)_} [$spare getName] -> cluster
set banned [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_a21oi_1] "spare_${cluster}_a21oi_0"]
$banned setLocation {*}[$spare getLocation]
$banned setPlacementStatus PLACED
puts "added [$banned getName] beside [$spare getName]"

save_def
