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
# One pair of TopMetal2 straps is centred in the horizontal channel, and one
# TopMetal1 strap of each net stands in the vertical channel, so that the
# channel rows are fed along their whole length.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]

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
set cluster_x0 [lindex $edges_x 0]
set cluster_x1 [lindex $edges_x end]
set channel_x [expr {([lindex $edges_x 3] + [lindex $edges_x 4]) / 2.0}]
set channel_y [expr {([lindex $edges_y 3] + [lindex $edges_y 4]) / 2.0}]

# ----------------------------------------------------------------------------
# TopMetal1 straps
# ----------------------------------------------------------------------------
# Each strap drops a via stack onto every rail of its net, and the stack's
# pads on Metal2 to Metal5 close the tracks under the strap. Narrow straps
# keep that short, and VDD and VSS straps alternate every 30 um, so that no
# gcell loses the tracks of a whole pair and a stack lands on every other
# rail only. Each net still has a strap every 60 um.
set tm1_width 2.0
set tm1_step  30.0

# west strip, channels, east column: first strap and strap count. The strip
# and the column have theirs centred, clear of the lanes beside the
# partitions' pin edges, where the pins' wires turn. The channels keep the
# phase that puts one strap of each net in the vertical channel.
set spans {}
foreach {x0 x1} [list $core_x0 $cluster_x0 $cluster_x1 $core_x1] {
  set count [expr {int(floor(($x1 - $x0 - $tm1_step - $tm1_width) / $tm1_step)) + 1}]
  lappend spans [expr {$x0 + ($x1 - $x0 - ($count - 1) * $tm1_step - $tm1_width) / 2.0}] $count
}
set phase [expr {fmod($channel_x - $core_x0 - $tm1_step / 2.0, 2 * $tm1_step)}]
set first [expr {$core_x0 + $phase + 2 * $tm1_step * ceil(($cluster_x0 - $core_x0 - $phase) / (2 * $tm1_step))}]
set count [expr {2 * int(floor(($cluster_x1 - $first - $tm1_step - $tm1_width) / (2 * $tm1_step))) + 2}]
lappend spans $first $count

set tm2_width 10.0
set tm2_space 5.0
set tm2_pitch 60.0
set tm2_offset [expr {fmod($channel_y - $core_y0 - ($tm2_width + $tm2_space) / 2.0, $tm2_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
foreach {first count} $spans {
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing [expr {$tm1_step - $tm1_width}] \
    -pitch [expr {2 * $tm1_step}] -offset [expr {$first - $core_x0}] -number_of_straps [expr {($count + 1) / 2}]
}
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
