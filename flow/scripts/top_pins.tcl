# ============================================================================
# top_pins.tcl : top pin regions on the west, east and south edges
# ============================================================================
# The streams enter and leave level with the horizontal channel, where the
# pin edges of all four partitions meet. The core clock, resets and test
# controls enter at the middle of the south edge, below the vertical channel,
# and each partition column's scan chains at its own end of that edge.

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

set die [$block getDieArea]
set die_height [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Cluster by query
# ----------------------------------------------------------------------------
set west_x  Inf
set east_x1 -Inf
set north_y0 Inf
set south_y1 -Inf
set channel_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_partition"} continue
  set box [$inst getBBox]
  set west_x  [expr {min($west_x, [microns [$box xMin]])}]
  set east_x1 [expr {max($east_x1, [microns [$box xMax]])}]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  lappend channel_x [microns [$box xMin]] [microns [$box xMax]]
  set row_middle [expr {($y0 + $y1) / 2.0}]
  if {$row_middle > $die_height / 2.0} {
    set north_y0 [expr {min($north_y0, $y0)}]
  } else {
    set south_y1 [expr {max($south_y1, $y1)}]
  }
}
set channel_y [expr {($north_y0 + $south_y1) / 2.0}]
set channel_x [expr {([lindex [lsort -real $channel_x] 1] + [lindex [lsort -real $channel_x] 2]) / 2.0}]
set keepout_y [expr {0.75 * $die_height}]

proc span {edge low high} {
  format "%s:%.2f-%.2f" $edge $low $high
}

# ----------------------------------------------------------------------------
# Link stream, west edge
# ----------------------------------------------------------------------------
# The link FIFO is the stream's only reader. With LINK_PINS set to "fifo"
# the pins are centred on the FIFO's region, so that the stream does not
# cross the dealer and the collector at the channel's mouth. By default they
# stand level with the channel.
set link_y $channel_y
if {[info exists ::env(LINK_PINS)] && $::env(LINK_PINS) eq "fifo"} {
  set fifo_box {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "west_fifo"} {
      set fifo_box [lindex [$region getBoundaries] 0]
    }
  }
  if {$fifo_box eq ""} {
    error "LINK_PINS is fifo, but no region west_fifo exists"
  }
  set link_y [microns [expr {([$fifo_box yMin] + [$fifo_box yMax]) / 2}]]
  puts [format "Link pins centred on the link FIFO at y = %.2f um" $link_y]
}
set_io_pin_constraint -region [span left [expr {$link_y - 100}] [expr {$link_y + 100}]] \
  -pin_names [get_ports {clk_link in_valid in_ready in_data[*]}]

# ----------------------------------------------------------------------------
# Output stream, east edge below the keep-out
# ----------------------------------------------------------------------------
if {$channel_y + 100 > $keepout_y} {
  error "output pins would reach into the keep-out"
}
set_io_pin_constraint -region [span right [expr {$channel_y - 100}] [expr {$channel_y + 100}]] \
  -pin_names [get_ports {out_valid out_ready out_data[*]}]

# ----------------------------------------------------------------------------
# Clock, resets and test controls, south edge
# ----------------------------------------------------------------------------
set_io_pin_constraint -region [span bottom [expr {$channel_x - 60}] [expr {$channel_x + 60}]] \
  -pin_names [get_ports {clk_core rst_core_n rst_link_n scan_en scan_mode}]

# Chains 0 (core) and 3 (link) serve the west strip, chains 1 and 2 the east
# column; partition m has chains 4m+4 to 4m+7.
proc chain_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  get_ports $names
}

set west_chains {0 3 4 5 6 7 12 13 14 15}
set east_chains {1 2 8 9 10 11 16 17 18 19}
set_io_pin_constraint -region [span bottom [expr {$west_x - 150}] [expr {$west_x + 150}]] \
  -pin_names [chain_ports $west_chains]
set_io_pin_constraint -region [span bottom [expr {$east_x1 - 100}] [expr {$east_x1 + 200}]] \
  -pin_names [chain_ports $east_chains]
