# ============================================================================
# top_pdn.tcl : top power grid over the partition cluster
# ============================================================================
# Metal1 rails run along the top's own rows, vertical TopMetal1 straps feed
# them outside the partitions, and horizontal TopMetal2 straps cross the whole
# die. The TopMetal2 straps are the top's supply pins and join the partitions'
# TopMetal1 supply pins from above.

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channels by query
# ----------------------------------------------------------------------------
# One pair of TopMetal2 straps is centred in the horizontal channel and one
# pair of TopMetal1 straps in the vertical channel, so that the channel rows
# are fed along their whole length. An offset places the first strap's
# centre.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

set edges_x {}
set edges_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_partition"} continue
  set box [$inst getBBox]
  lappend edges_x [microns [$box xMin]] [microns [$box xMax]]
  lappend edges_y [microns [$box yMin]] [microns [$box yMax]]
}
set edges_x [lsort -real $edges_x]
set edges_y [lsort -real $edges_y]
set channel_x [expr {([lindex $edges_x 3] + [lindex $edges_x 4]) / 2.0}]
set channel_y [expr {([lindex $edges_y 3] + [lindex $edges_y 4]) / 2.0}]

set tm1_width 6.0
set tm1_space 4.0
set tm1_pitch 60.0
set tm1_offset [expr {fmod($channel_x - $core_x0 - ($tm1_width + $tm1_space) / 2.0, $tm1_pitch)}]

set tm2_width 10.0
set tm2_space 5.0
set tm2_pitch 60.0
set tm2_offset [expr {fmod($channel_y - $core_y0 - ($tm2_width + $tm2_space) / 2.0, $tm2_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_space \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_space \
  -pitch $tm2_pitch -offset $tm2_offset

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions bring their own grid up to TopMetal1 straps; the top only
# drops vias onto them from its TopMetal2 straps.
define_pdn_grid -name partition -macro -cells {^dfe_partition$} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
