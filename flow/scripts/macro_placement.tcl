# ============================================================================
# macro_placement.tcl : SRAM rows, keep-outs and unit regions
# ============================================================================
# The channel table lies on the south edge against the east side. Banks 2
# and 3 form a middle row and banks 0 and 1 the north row, both against the
# east side. Every SRAM pin edge faces the logic that it serves: the channel
# table and the middle row face north, the north row faces south, so the
# interpolator between the rows sees all four banks' pins.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# SRAMs by query
# ----------------------------------------------------------------------------
set banks {}
set channel_table {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch -glob -- [$master getName] {
    RM_IHPSG13_1P_512x32_* {
      if {![regexp {g_bank\\?\[(\d)} [$inst getName] -> bank]} {
        error "calibration bank [$inst getName] has no bank index"
      }
      dict set banks $bank $inst
    }
    RM_IHPSG13_1P_512x64_* {
      lappend channel_table $inst
    }
  }
}
if {[dict size $banks] != 4 || [llength $channel_table] != 1} {
  error "expected four calibration banks and one channel table, found [dict size $banks] and [llength $channel_table]"
}
set channel_table [lindex $channel_table 0]

set bank_width  [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set table_width  [microns [[$channel_table getMaster] getWidth]]
set table_height [microns [[$channel_table getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Units east of the west column
# ----------------------------------------------------------------------------
# The front region below the middle row takes the channel table's unit and
# the offset and gain that read it; the back region between the bank rows
# takes the calibration table's unit and the interpolator. Every other unit
# (input, crosstalk, leakage, scatter, logarithms, grid locator and result
# queue) stays in the west column, beside the coefficient registers and the
# pins, and feeds the back region round the middle row's west end.
set unit_regions {
  u_channel_table        front_end
  u_gain_correction      front_end
  u_calibration_table    back_end
  u_bicubic_interpolator back_end
}

proc unit_of {inst} {
  lindex [split [$inst getName] .] 0
}

set unit_area [dict create front_end 0.0 back_end 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [unit_of $inst]
  if {[$master isBlock] || ![dict exists $unit_regions $unit]} continue
  set region [dict get $unit_regions $unit]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set unit_area $region [expr {[dict get $unit_area $region] + $area}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# East of the west column, the middle row parts the rest of the core so that
# the front and back regions hold their cells at the same density, from the
# cell areas of their units with scan flops.
set front_share [expr {[dict get $unit_area front_end] / ([dict get $unit_area front_end] + [dict get $unit_area back_end])}]
set halo        40.0
set region_x0   [expr {$core_x1 - 2 * $bank_width - $halo}]
set region_w    [expr {$core_x1 - $region_x0}]
set table_area  [expr {$table_width * $table_height}]
set region_area [expr {$region_w * ($core_y1 - $core_y0 - 2 * $bank_height) - $table_area}]
set front_top   [expr {($front_share * $region_area + $table_area) / $region_w}]

# The gap above the channel table is the only way between the west column
# and the front cells east of the table's west end. About 330 nets cross it
# there, and with the global-route reserves and the supply via stacks it
# holds about 2.7 tracks per micron, so it is kept 140 um high at least.
set front_gap   140.0
set front_rows  [expr {max(round($front_top / $row_height), ceil(($table_height + $front_gap) / $row_height))}]

set bank_x(west) [expr {$core_x1 - 2 * $bank_width}]
set bank_x(east) [expr {$core_x1 - $bank_width}]
set middle_y     [expr {$core_y0 + $row_height * $front_rows}]
puts [format "Front region %.0f um2 of cells, back region %.0f um2, front share %.3f, front gap %.2f um" \
  [dict get $unit_area front_end] [dict get $unit_area back_end] $front_share \
  [expr {$middle_y - $core_y0 - $table_height}]]
set north_y      [expr {$core_y1 - $bank_height}]

# bank: column, row bottom, orientation
set bank_places [list \
  0 [list west $north_y  R0] \
  1 [list east $north_y  R0] \
  2 [list west $middle_y MX] \
  3 [list east $middle_y MX]]

foreach {bank place} $bank_places {
  lassign $place column y orientation
  place_macro -macro_name [[dict get $banks $bank] getName] \
    -location [list $bank_x($column) $y] -orientation $orientation -exact
}
place_macro -macro_name [$channel_table getName] \
  -location [list [expr {$core_x1 - $table_width}] $core_y0] -orientation MX -exact

foreach inst [concat [dict values $banks] $channel_table] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-44s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc placement_blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# The 40 um halo between the west column and the bank rows is left to the
# legalizer only, so that the column's wires can turn into both gaps.
foreach y [list $middle_y $north_y] {
  placement_blockage [expr {$bank_x(west) - $halo}] $y $bank_x(west) [expr {$y + $bank_height}] 1
}

# No vertical wire runs in the 3.84 um margin between an SRAM row and the
# east edge of the die. It is the only way from the east onto the free
# Metal5 tracks over the row, and the router sent long nets of the gaps that
# way, over the row and down a margin with room for six wires.
set tech      [ord::get_db_tech]
set die       [$block getDieArea]
set core_east [$core xMax]
foreach inst [concat [dict values $banks] $channel_table] {
  set box [$inst getBBox]
  if {[$box xMax] != $core_east} continue
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $core_east [$box yMin] [$die xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# The SRAM rows block Metal1 to Metal4 and Metal5 runs across them only, so
# a wire between the two sides of the middle row goes round its west end.
# Global placement keeps the front units below the middle row and the back
# units above it. The west column is left to the other units.
set middle_top [expr {$middle_y + $bank_height}]

set regions [dict create \
  front_end [list [list $region_x0 $core_y0 $core_x1 $middle_y]] \
  back_end  [list [list $region_x0 $middle_top $core_x1 $north_y]]]

dict for {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set region_of($name) $region
  set members($name) 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of $inst]
  if {[dict exists $unit_regions $unit]} {
    set name [dict get $unit_regions $unit]
    $region_of($name) addInst $inst
    incr members($name)
  }
}
foreach name [dict keys $regions] {
  puts "Region $name: $members($name) cells in [dict get $regions $name]"
}
