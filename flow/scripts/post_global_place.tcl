# ============================================================================
# post_global_place.tcl : regions released, ports and chains set
# ============================================================================
# The unit regions hold the units apart during global placement only. The
# clock tree, the repairs and their buffers need the whole core, and cells
# that are already placed move only locally from here on.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  puts "Region [$region getName] released"
  odb::dbRegion_destroy $region
}

set scripts [file dirname [info script]]
source [file join $scripts port_registers.tcl]
source [file join $scripts scan_stitch.tcl]

# Spare cells, where the level's settings ask for them
if {[info exists ::env(SPARE_CELLS)]} {
  source [file join $scripts spare_cells.tcl]
}
