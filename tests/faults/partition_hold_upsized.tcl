# ============================================================================
# partition_hold_upsized.tcl : every hold cell swapped to a 16x buffer
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    $inst swapMaster $master
  }
}

save_def
