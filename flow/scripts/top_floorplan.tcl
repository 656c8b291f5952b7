# ============================================================================
# top_floorplan.tcl : partition cluster, keep-out and unit regions
# ============================================================================
# The four partitions form a 2x2 cluster with 40 um channels, 200 um in from
# the west edge and flush with the top of the core. Each is turned so that
# its pin edge faces outwards and towards the horizontal channel. The west
# strip and the east column below the keep-out hold the top's units.

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Rows are cut where cells may not go, so that no Metal1 rail runs there.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site  [$row getSite]
    set pitch [$site getWidth]
    set left  [expr {($x0 - [$box xMin]) / $pitch}]
    set right [expr {([$box xMax] - $x1 + $pitch - 1) / $pitch}]
    set right_x [expr {[$box xMax] - $right * $pitch}]
    foreach {name x sites} [list [$row getName]_west [$box xMin] $left [$row getName]_east $right_x $right] {
      if {$sites > 0} {
        odb::dbRow_create $block $name $site $x [$box yMin] [$row getOrient] HORIZONTAL $sites $pitch
      }
    }
    odb::dbRow_destroy $row
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set site_width 0.48
set row_height 3.78
set west_strip 200.0
set channel    40.0

# ----------------------------------------------------------------------------
# Partitions by query
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 4} {
  error "expected four dfe_partition instances, found [dict size $partitions]"
}
set master [[lindex [dict values $partitions] 0] getMaster]
set partition_width  [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# Columns start on the site grid and the north row ends on the row grid, so
# that the rows beside each partition are cut cleanly.
proc snap {value origin pitch} {
  expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}
}

set west_x  [snap $west_strip $core_x0 $site_width]
set east_x  [snap [expr {$west_x + $partition_width + $channel}] $core_x0 $site_width]
set north_y [snap [expr {$core_y1 - $partition_height}] $core_y0 $row_height]
set south_y [expr {$north_y - $channel - $partition_height}]
set cluster_x1 [expr {$east_x + $partition_width}]

if {$south_y < $core_y0 + 20.0} {
  error [format "the cluster needs %.2f um of height, and the core has %.2f um" \
    [expr {2 * $partition_height + $channel + 20.0}] [expr {$core_y1 - $core_y0}]]
}

# instance: column, row, orientation (pin edge west in R0, south part)
set places {
  u_partition0 {west north R0}
  u_partition1 {east north MY}
  u_partition2 {west south MX}
  u_partition3 {east south R180}
}

dict for {name inst} $partitions {
  if {![dict exists $places $name]} {
    error "partition instance $name has no place in the cluster"
  }
  lassign [dict get $places $name] column row orientation
  place_macro -macro_name $name -orientation $orientation \
    -location [list [set ${column}_x] [set ${row}_y]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-14s %-5s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The north-east corner, 20% of the width by 25% of the height, stays free of
# cells and signal wires on every layer for the process monitor's sense lines.
# The blockages let supply wires through, so the top's straps may cross it.
# Its corner is moved out to the site and row grid, since an edge off the
# manufacturing grid leaves the supply wires cut there off it too.
set keepout_x [snap [expr {0.8 * $die_width}] $core_x0 $site_width]
set keepout_y [snap [expr {0.75 * $die_height}] $core_y0 $row_height]

odb::dbBlockage_create $block \
  [database_units $keepout_x] [database_units $keepout_y] [$core xMax] [$core yMax]

# The rows between partition 1 and the keep-out are cut with it. No unit
# needs them, and their rails would need a strap of their own in the lane
# beside the partition's pin edge.
cut_rows_under [database_units $cluster_x1] [database_units $keepout_y] [$die xMax] [$die yMax]

# The rail on the keep-out's south edge takes no via stack under the
# keep-out, so only a TopMetal1 strap in the lane west of it can feed that
# rail. Where partition 1 leaves less than one strap step (30 um) there, the
# row below the keep-out is cut as well, so that no cell sits on an unfed
# rail.
set strap_step 30.0
if {$keepout_x - $cluster_x1 < $strap_step} {
  set row_y0 [expr {[database_units $keepout_y] - [database_units $row_height]}]
  cut_rows_under [database_units $cluster_x1] $row_y0 [$die xMax] [database_units $keepout_y]
}

foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set obstruction [odb::dbObstruction_create $block $layer \
    [database_units $keepout_x] [database_units $keepout_y] [$die xMax] [$die yMax]]
  $obstruction setExceptPGNetsObstruction
}

# ----------------------------------------------------------------------------
# Vertical channel
# ----------------------------------------------------------------------------
# The channel between the partition columns carries power only. It stays
# open where it meets the horizontal channel, for repeaters on the crossing.
set channel_x0 [expr {$west_x + $partition_width}]
foreach {y0 y1} [list $south_y [expr {$south_y + $partition_height}] $north_y $core_y1] {
  set box [list [database_units $channel_x0] [database_units $y0] [database_units $east_x] [database_units $y1]]
  odb::dbBlockage_create $block {*}$box
  cut_rows_under {*}$box
}

# ----------------------------------------------------------------------------
# Horizontal channel
# ----------------------------------------------------------------------------
# The crossing's repeaters need only the channel's middle rows. Every rail
# in the channel takes a via stack under each TopMetal1 strap of its net,
# and the stack closes Metal3 and Metal5 tracks of the crossing, so the
# outer rows are cut. At both ends, where the crossing converges from the
# units and their first repeaters would crowd it, the channel keeps no rows.
set channel_rows 3
set channel_end  300.0
set channel_y0 [expr {$south_y + $partition_height}]
set channel_middle [expr {($channel_y0 + $north_y) / 2.0}]

set outer_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [microns [$box yMin]]
  set row_y1 [microns [$box yMax]]
  if {$row_y1 <= $channel_y0 || $row_y0 >= $north_y} continue
  if {abs(($row_y0 + $row_y1) / 2.0 - $channel_middle) <= $channel_rows * $row_height / 2.0} continue
  lappend outer_rows [$box yMin] [$box yMax]
}
foreach {y0 y1} $outer_rows {
  cut_rows_under [database_units $west_x] [expr {$y0 + 1}] [database_units $cluster_x1] [expr {$y1 - 1}]
}
foreach {x0 x1} [list $west_x [expr {$west_x + $channel_end}] [expr {$cluster_x1 - $channel_end}] $cluster_x1] {
  cut_rows_under [database_units $x0] [database_units $channel_y0] [database_units $x1] [database_units $north_y]
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# The input side of the data flow stays in the west strip next to the input
# pins and the pin edges of partitions 0 and 2, and the output side in the
# east column next to partitions 1 and 3. The placer spreads a region's cells
# over all of it, so each region is only as large as its cells need at 50%
# density. The reset control sits in the south band below the vertical
# channel, next to the reset pins. Repeaters may go anywhere outside the
# blockages.
#
# The strip's units are stacked along the data flow, so that no unit spans
# the channel's mouth but the one that drives it. The dealer feeds the buses
# of both partitions and the crossing, so it is centred on the channel, with
# the collector in a column beside it along the pin edge. The link FIFO lies
# above them and the decoder below. The results of both partitions run
# through the collector's column to its merge, so the column is kept at 30%.
set region_density    0.5
set collector_density 0.3
set channel_y [expr {$north_y - $channel / 2.0}]
set channel_x [expr {($channel_x0 + $east_x) / 2.0}]

proc unit_cells {units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^([join $units |])\\." [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set dealer_room    [expr {[cell_area [unit_cells u_pair_dealer]] / $region_density}]
set collector_room [expr {[cell_area [unit_cells u_west_collector]] / $collector_density}]
set collector_x [expr {$west_x - ($west_x - $core_x0) * $collector_room / ($collector_room + $dealer_room)}]
set east_width [expr {min(0.2 * $die_width, $core_x1 - $cluster_x1)}]
set south_band [expr {$south_y - $core_y0}]

# name: units, west edge, east edge, place, density. The place is a centre
# height, from which the height follows with the area, or "above", "below"
# or "beside" a region already made.
set regions [list \
  west_dealer    {u_pair_dealer}    $core_x0 $collector_x $channel_y $region_density \
  west_collector {u_west_collector} $collector_x $west_x {beside west_dealer} $collector_density \
  west_fifo      {u_link_fifo}      $core_x0 $west_x {above west_dealer} $region_density \
  west_decoder   {u_stream_decoder} $core_x0 $west_x {below west_dealer} $region_density \
  east_column    {u_east_merger u_scatter_estimator u_output_stage} \
                 $cluster_x1 [expr {$cluster_x1 + $east_width}] $channel_y $region_density \
  reset_pins     {u_reset_control} \
                 [expr {$channel_x - 100.0}] [expr {$channel_x + 100.0}] \
                 [expr {$core_y0 + $south_band / 2.0}] $region_density]

foreach {name units x0 x1 place density} $regions {
  set cells [unit_cells $units]
  if {![llength $cells]} {
    error "region $name matches no cell of [join $units {, }]"
  }
  set height [expr {[cell_area $cells] / $density / ($x1 - $x0)}]
  switch -- [lindex $place 0] {
    above {
      set y0 [lindex $span([lindex $place 1]) 1]
      set y1 [expr {$y0 + $height}]
    }
    below {
      set y1 [lindex $span([lindex $place 1]) 0]
      set y0 [expr {$y1 - $height}]
    }
    beside {
      lassign $span([lindex $place 1]) y0 y1
    }
    default {
      set y0 [expr {$place - $height / 2.0}]
      set y1 [expr {$y0 + $height}]
    }
  }
  set y0 [expr {max($core_y0, $y0)}]
  set y1 [expr {min($core_y1, $y1)}]
  set span($name) [list $y0 $y1]
  if {$x1 > $keepout_x && $y1 > $keepout_y} {
    error "region $name reaches into the keep-out"
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [database_units $x0] [database_units $y0] \
    [database_units $x1] [database_units $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %-14s %9.2f %9.2f %9.2f %9.2f  %6d cells, %8.0f um2" \
    $name $x0 $y0 $x1 $y1 [llength $cells] [cell_area $cells]]
}
