# ============================================================================
# partition_pin_north.tcl : one bus pin above the southern 40% of the edge
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
move_pin {bus_data[0]} $x0 [expr {$y0 + 0.6 * ($y1 - $y0)}]

save_def
