# ============================================================================
# top_keepout_open.tcl : keep-out without its placement blockage
# ============================================================================

source [file join [file dirname [info script]] fault_layout.tcl]
open_def

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
set keepout [list [expr {$x1 - 0.2 * ($x1 - $x0)}] [expr {$y1 - 0.25 * ($y1 - $y0)}] $x1 $y1]
foreach blockage [$block getBlockages] {
  if {[overlaps [box_microns [$blockage getBBox]] $keepout]} {
    odb::dbBlockage_destroy $blockage
  }
}

save_def
