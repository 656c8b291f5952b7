# ============================================================================
# top_aspect.tcl : die widened by 10%
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMin] + round(1.1 * ([$die xMax] - [$die xMin]))}] [$die yMax]]

save_def
