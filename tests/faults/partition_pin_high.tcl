# ============================================================================
# partition_pin_high.tcl : one bus pin moved to TopMetal1
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set bterm [[ord::get_db_block] findBTerm {bus_data[0]}]
lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
move_pin {bus_data[0]} $x0 $y0 TopMetal1

save_def
