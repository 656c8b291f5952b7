# ============================================================================
# partition_extra_cells.tcl : 2,000 extra buffers beyond the utilization target
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master "extra_buffer_$index"
}

save_def
