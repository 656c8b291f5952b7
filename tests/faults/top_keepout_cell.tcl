# ============================================================================
# top_keepout_cell.tcl : one buffer placed in the keep-out
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
set buffer [instance_of sg13g2_buf_*]
$buffer setLocation [database_units [expr {$x1 - 50.0}]] [database_units [expr {$y1 - 50.0}]]

save_def
