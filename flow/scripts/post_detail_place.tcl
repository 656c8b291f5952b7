# ============================================================================
# post_detail_place.tcl : setup repair of the placed design
# ============================================================================
# The wires between the two sides of the middle row and to the port
# registers are long, and placement only buffered them for slew and load.
# They are buffered and sized for timing here, ahead of the clock tree.

# The placement step leaves the platform's list of barred cells unset, and
# the repair would otherwise pad hold with delay cells, which the kit update
# bans.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
