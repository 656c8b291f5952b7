# ============================================================================
# top_post_global_place.tcl : regions released, then the scan chains
# ============================================================================
# The unit regions hold the units in the west strip and the east column
# during global placement only. A region keeps every other cell out, and the
# repairs and the clock tree add cells that belong to no unit, so from here
# on placed cells move only locally and new ones go where they are needed.

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "Region [$region getName] released"
  odb::dbRegion_destroy $region
}

set scripts [file dirname [info script]]
source [file join $scripts top_scan_stitch.tcl]

# Spare cells, where the level's settings ask for them
if {[info exists ::env(SPARE_CELLS)]} {
  source [file join $scripts spare_cells.tcl]
}
