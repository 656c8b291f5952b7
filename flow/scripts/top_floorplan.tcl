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
cut_rows_under [database_units $keepout_x] [database_units $keepout_y] [$die xMax] [$die yMax]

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
# Unit regions
# ----------------------------------------------------------------------------
# The input side of the data flow stays in the west strip next to the input
# pins and the pin edges of partitions 0 and 2, and the output side in the
# east column next to partitions 1 and 3. The placer spreads a region's cells
# over all of it, so each region is only as large as its cells need at 50%
# density, centred on the horizontal channel where the partitions' pin edges
# meet. The reset control sits in the south band below the vertical channel,
# next to the reset pins. Repeaters may go anywhere outside the blockages.
set region_density 0.5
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

# name: units, west edge, east edge, centre height (the height follows from
# the area)
set east_width [expr {min(0.2 * $die_width, $core_x1 - $cluster_x1)}]
set south_band [expr {$south_y - $core_y0}]
set regions [list \
  west_strip  {u_link_fifo u_stream_decoder u_pair_dealer u_west_collector} \
              $core_x0 $west_x $channel_y \
  east_column {u_east_merger u_scatter_estimator u_output_stage} \
              $cluster_x1 [expr {$cluster_x1 + $east_width}] $channel_y \
  reset_pins  {u_reset_control} \
              [expr {$channel_x - 100.0}] [expr {$channel_x + 100.0}] [expr {$core_y0 + $south_band / 2.0}]]

foreach {name units x0 x1 centre} $regions {
  set cells [unit_cells $units]
  if {![llength $cells]} {
    error "region $name matches no cell of [join $units {, }]"
  }
  set height [expr {[cell_area $cells] / $region_density / ($x1 - $x0)}]
  set y0 [expr {max($core_y0, $centre - $height / 2.0)}]
  set y1 [expr {min($core_y1, $y0 + $height)}]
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
  puts [format "Region %-12s %9.2f %9.2f %9.2f %9.2f  %6d cells, %8.0f um2" \
    $name $x0 $y0 $x1 $y1 [llength $cells] [cell_area $cells]]
}
