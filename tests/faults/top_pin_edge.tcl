# ============================================================================
# top_pin_edge.tcl : one output pin on the west edge
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
move_pin {out_data[0]} $x0 [expr {($y0 + $y1) / 2.0}]

save_def
