# ============================================================================
# spare_cells.tcl : spare clusters placed over the logic
# ============================================================================
# Sourced after global placement where a level's settings name SPARE_CELLS.
# Every cluster holds one gate of each kind in SPARE_CELLS, and a full
# cluster also one of each kind in SPARE_RARE_CELLS. Gate inputs are tied
# low through tie cells and outputs are left open. Clusters are set where
# the placed cells lie, so that every cell has a cluster within SPARE_REACH
# and a full cluster within SPARE_FULL_REACH. Detailed placement legalizes
# them with the rest.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc spare_microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc spare_box {box} {
  list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Spare cell $name is not in the libraries."
  }
  return $master
}

proc spare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set common_kinds  $::env(SPARE_CELLS)
set rare_kinds    [spare_setting SPARE_RARE_CELLS {}]
set reach         $::env(SPARE_REACH)
set full_reach    [spare_setting SPARE_FULL_REACH $reach]
set tie_low       [spare_master $::env(SPARE_TIE_LOW)]
set tie_high      [spare_master $::env(SPARE_TIE_HIGH)]
set tie_fanout    $::env(SPARE_TIE_FANOUT)
set flop_master   [spare_master $::env(SPARE_FLOP)]
set flop_count    $::env(SPARE_FLOPS)
set clock_port    [spare_setting SPARE_CLOCK clk_core]
set anchors       [spare_setting SPARE_ANCHORS {}]
set anchor_cells  [spare_setting SPARE_ANCHOR_CELLS {}]
set skip_channels [spare_setting SPARE_SKIP_CHANNELS 0]

set drift         [spare_setting SPARE_DRIFT 4.0]

set bin        15.0
set row_width  24.0
set site_width 0.48
set row_height 3.78

lassign [spare_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Places where no spare may go
# ----------------------------------------------------------------------------
# Macros, every placement blockage (the halos and the keep-out among them)
# and, at a level of hardened blocks, the channels between them
set keep_clear {}
set hull {Inf Inf -Inf -Inf}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [spare_box [$inst getBBox]]
  lappend keep_clear $box
  lassign $hull x0 y0 x1 y1
  set hull [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                 [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
}
foreach blockage [$block getBlockages] {
  lappend keep_clear [spare_box [$blockage getBBox]]
}
set channels {}
if {$skip_channels} {
  set channels $hull
  lappend keep_clear $channels
}

proc spare_clear {x y half_width half_height keep_clear} {
  foreach box $keep_clear {
    lassign $box x0 y0 x1 y1
    if {$x - $half_width < $x1 && $x + $half_width > $x0 && $y - $half_height < $y1 && $y + $half_height > $y0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Placed logic
# ----------------------------------------------------------------------------
# The standard cells in bins of 15 um, each bin with its count, the mean
# place of its cells and their bounding box. At a level of hardened blocks
# only the cells of its units (hierarchical names) outside the channels
# count. Its repeaters and port buffers along the die's edges, and every
# cell in a channel, are served from the nearest cluster, at the channels'
# ends.
set bins {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$skip_channels && ([string first . [$inst getName]] < 0 || ($x > [lindex $channels 0] && $x < [lindex $channels 2] \
        && $y > [lindex $channels 1] && $y < [lindex $channels 3]))} continue
  set key [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y bx0 by0 bx1 by1
    dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
      [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
  } else {
    dict set bins $key [list 1 $x $y $x $y $x $y]
  }
  incr cell_count
}

set places {}
dict for {key entry} $bins {
  lassign $entry count sum_x sum_y bx0 by0 bx1 by1
  dict set places $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $bx0 $by0 $bx1 $by1]
}

# Bins whose every cell lies within a radius of a point
proc spare_reached {places x y radius bin} {
  set span [expr {int(ceil($radius / $bin)) + 1}]
  set i [expr {int(floor($x / $bin))}]
  set j [expr {int(floor($y / $bin))}]
  set found {}
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      set key [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {![dict exists $places $key]} continue
      lassign [dict get $places $key] px py count x0 y0 x1 y1
      if {hypot(max(abs($x0 - $x), abs($x1 - $x)), max(abs($y0 - $y), abs($y1 - $y))) <= $radius} {
        lappend found $key
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# An anchored cluster is full and holds the counts of SPARE_ANCHOR_CELLS.
set common_cluster {}
foreach name $common_kinds {
  spare_master $name
  dict set common_cluster $name 1
}
set full_cluster $common_cluster
foreach name $rare_kinds {
  spare_master $name
  dict set full_cluster $name 1
}
set anchor_cluster $full_cluster
foreach {name count} $anchor_cells {
  spare_master $name
  dict set anchor_cluster $name $count
}

set anchor_width 0.0
dict for {name count} $anchor_cluster {
  set anchor_width [expr {$anchor_width + $count * [spare_microns [[spare_master $name] getWidth]]}]
}
set half_width  [expr {$row_width / 2.0}]
set half_height [expr {$row_height * ceil(($anchor_width + 20.0) / $row_width) / 2.0}]

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Anchors come first, at the mean place of the registers that they name.
# Then, from the bins that hold logic, the centre that brings the most
# uncovered cells within reach is taken until every cell is covered. The
# reach is cut by SPARE_DRIFT for the cells that legalization and repair
# move.
set covered_reach [expr {$reach - $drift}]

set uncovered {}
dict for {key entry} $places {
  dict set uncovered $key [lindex $entry 2]
}

set centres {}
set centres_reached {}
foreach pattern $anchors {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    incr registers
  }
  if {!$registers} {
    utl::error FLW 902 "Spare anchor $pattern names no register."
  }
  set x [expr {$sum_x / $registers}]
  set y [expr {$sum_y / $registers}]
  lappend centres [list $x $y anchor $pattern]
  foreach key [spare_reached $places $x $y $covered_reach $bin] {
    dict unset uncovered $key
  }
}

# Each candidate's uncovered cells within reach, kept up to date as bins
# are covered
set reaches {}
set gains {}
set reached_by {}
dict for {key entry} $places {
  lassign $entry x y count
  if {$count < 3 || ![spare_clear $x $y $half_width $half_height $keep_clear]} continue
  set reached [spare_reached $places $x $y $covered_reach $bin]
  dict set reaches $key $reached
  set gain 0
  foreach other $reached {
    dict lappend reached_by $other $key
    if {[dict exists $uncovered $other]} {
      incr gain [dict get $uncovered $other]
    }
  }
  dict set gains $key $gain
}

while {[dict size $uncovered]} {
  set best ""
  set best_gain 0
  foreach key [lsort [dict keys $gains]] {
    if {[dict get $gains $key] > $best_gain} {
      set best $key
      set best_gain [dict get $gains $key]
    }
  }
  if {$best eq ""} break
  lassign [dict get $places $best] x y
  lappend centres [list $x $y cover "" $best]
  foreach other [dict get $reaches $best] {
    if {![dict exists $uncovered $other]} continue
    set weight [dict get $uncovered $other]
    foreach key [dict get $reached_by $other] {
      if {[dict exists $gains $key]} {
        dict set gains $key [expr {[dict get $gains $key] - $weight}]
      }
    }
    dict unset uncovered $other
  }
  dict unset gains $best
}

# A covering centre whose bins all lie within reach of others is dropped,
# the latest first.
set counts {}
set index 0
foreach centre $centres {
  lassign $centre x y origin
  set reached [expr {$origin eq "anchor" ? [spare_reached $places $x $y $covered_reach $bin] : [dict get $reaches [lindex $centre 4]]}]
  lset centres $index [lrange $centre 0 3]
  lappend centres_reached $reached
  foreach key $reached {
    dict incr counts $key
  }
  incr index
}
for {set index [expr {[llength $centres] - 1}]} {$index >= 0} {incr index -1} {
  if {[lindex $centres $index 2] ne "cover"} continue
  set needed 0
  foreach key [lindex $centres_reached $index] {
    if {[dict get $counts $key] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} continue
  foreach key [lindex $centres_reached $index] {
    dict incr counts $key -1
  }
  set centres [lreplace $centres $index $index]
  set centres_reached [lreplace $centres_reached $index $index]
}

set left 0
dict for {key count} $uncovered {
  incr left $count
}
if {$left} {
  utl::warn FLW 903 "$left cells have no spare cluster within $covered_reach um."
}

# ----------------------------------------------------------------------------
# Full clusters
# ----------------------------------------------------------------------------
# The rarer kinds alternate between neighbouring clusters. Anchors are full,
# and of the other clusters those are made full that bring the most cells
# within the full reach, until every cell has one there.
set uncovered {}
dict for {key entry} $places {
  dict set uncovered $key [lindex $entry 2]
}
set full {}
set candidates {}
set full_reached {}
set index 0
foreach centre $centres {
  lassign $centre x y origin
  set reached [spare_reached $places $x $y [expr {$full_reach - $drift}] $bin]
  dict set full_reached $index $reached
  if {$origin eq "anchor"} {
    lappend full $index
    foreach key $reached {
      dict unset uncovered $key
    }
  } else {
    dict set candidates $index $reached
  }
  incr index
}
while {[dict size $uncovered] && [dict size $candidates]} {
  set best ""
  set best_gain 0
  dict for {index reached} $candidates {
    set gain 0
    foreach key $reached {
      if {[dict exists $uncovered $key]} {
        incr gain [dict get $uncovered $key]
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  if {$best eq ""} break
  lappend full $best
  foreach key [dict get $candidates $best] {
    dict unset uncovered $key
  }
  dict unset candidates $best
}

set counts {}
foreach index $full {
  set reached [expr {[dict exists $full_reached $index] ? [dict get $full_reached $index] : {}}]
  foreach key $reached {
    dict incr counts $key
  }
}
foreach index [lreverse $full] {
  if {[lindex $centres $index 2] eq "anchor"} continue
  set needed 0
  foreach key [dict get $full_reached $index] {
    if {[dict get $counts $key] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} continue
  foreach key [dict get $full_reached $index] {
    dict incr counts $key -1
  }
  set full [lsearch -all -inline -not -exact $full $index]
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# A spare flop goes only where the clock already has registers, at least
# eight within 50 um of the cluster, so that the tree keeps its shape. A
# flop far from the others (in the link clock's corner of a strip, say)
# turned the top's tree through the channel. The flops are spread over
# those clusters, each the farthest from those already chosen.
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 904 "Spare flops need the clock port $clock_port."
}
set clock_net [$clock_bterm getNet]

set clock_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set gated NULL
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [[$output getMTerm] getName] eq "GCLK"} {
      set gated [$output getNet]
    }
  }
  set sinks [expr {$gated eq "NULL" ? [list $iterm] : [$gated getITerms]}]
  foreach sink $sinks {
    if {[$sink getIoType] ne "INPUT"} continue
    lassign [spare_box [[$sink getInst] getBBox]] x0 y0 x1 y1
    lappend clock_sinks [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
}

set clocked {}
set index 0
foreach centre $centres {
  lassign $centre x y
  set near 0
  foreach sink $clock_sinks {
    lassign $sink sx sy
    if {abs($sx - $x) <= 50.0 && abs($sy - $y) <= 50.0 && hypot($sx - $x, $sy - $y) <= 50.0} {
      incr near
    }
  }
  if {$near >= 8} {
    lappend clocked $index
  }
  incr index
}

set flop_clusters {}
if {$flop_count > 0 && [llength $clocked]} {
  set flop_clusters [list [lindex $clocked 0]]
  while {[llength $flop_clusters] < min($flop_count, [llength $clocked])} {
    set best -1
    set best_distance -1
    foreach index $clocked {
      lassign [lindex $centres $index] x y
      set nearest Inf
      foreach chosen $flop_clusters {
        lassign [lindex $centres $chosen] cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $best_distance} {
        set best $index
        set best_distance $nearest
      }
    }
    lappend flop_clusters $best
  }
}
if {[llength $flop_clusters] < $flop_count} {
  utl::warn FLW 906 "Only [llength $flop_clusters] of $flop_count spare flops have a cluster among the clock's registers."
}

# ----------------------------------------------------------------------------
# Cells, ties and places
# ----------------------------------------------------------------------------
proc spare_kind {master} {
  regsub {_\d+$} [regsub {^sg13g2_} [$master getName] ""] "" kind
  return $kind
}

proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[spare_microns [$box yMin]] <= $y + 1e-3 && [spare_microns [$box yMax]] > $y + 1e-3} {
      return [$row getOrient]
    }
  }
  return R0
}

set totals {}
set total_area 0.0
set index 0
foreach centre $centres {
  lassign $centre x y origin pattern
  set cluster [format %02d $index]
  if {$origin eq "anchor"} {
    set contents $anchor_cluster
  } elseif {$index in $full} {
    set contents $full_cluster
  } else {
    set contents $common_cluster
  }

  # Gates and their inputs
  set cells {}
  set untouched {}
  set low_pins {}
  set high_pins {}
  dict for {name count} $contents {
    set master [spare_master $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_[spare_kind $master]_$copy"]
      lappend cells $inst
      lappend untouched $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          lappend low_pins $iterm
        }
      }
    }
  }

  # A flop is left free of dont_touch, or the tree builder stops on it. Its
  # clock pin is on the clock port's net, its active-low pins are tied high
  # and its other inputs low.
  if {$index in $flop_clusters} {
    set inst [odb::dbInst_create $block $flop_master "spare_${cluster}_[spare_kind $flop_master]_0"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match *_B $pin] || [string match *_N $pin]} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  # Tie cells of at most SPARE_TIE_FANOUT inputs each. A net may not share
  # its cell's name, or netlist readers refuse the cell.
  foreach {master level pins} [list $tie_low low $low_pins $tie_high high $high_pins] {
    set tie_index 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $master "spare_${cluster}_[spare_kind $master]_$tie_index"]
      set net [odb::dbNet_create $block "spare_${cluster}_${level}_$tie_index"]
      foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      lappend untouched $tie
      incr tie_index
    }
  }

  # Gates and ties keep their cells and connections through the repairs.
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }

  # Rows of at most row_width, centred on the cluster's place, on the site
  # and row grid. Detailed placement moves them and their neighbours apart.
  set rows [list {}]
  set width 0.0
  foreach inst $cells {
    set cell_width [spare_microns [[$inst getMaster] getWidth]]
    if {$width > 0.0 && $width + $cell_width > $row_width} {
      lappend rows {}
      set width 0.0
    }
    lset rows end [concat [lindex $rows end] [list $inst]]
    set width [expr {$width + $cell_width}]
  }
  set row_y [expr {$core_y0 + $row_height * round(($y - $core_y0) / $row_height - [llength $rows] / 2.0)}]
  set row_y [expr {min(max($row_y, $core_y0), $core_y1 - $row_height * [llength $rows])}]
  foreach row $rows {
    set row_x [expr {$core_x0 + $site_width * round(($x - $half_width - $core_x0) / $site_width)}]
    set row_x [expr {min(max($row_x, $core_x0), $core_x1 - $row_width)}]
    set orient [spare_row_orient $row_y]
    foreach inst $row {
      $inst setOrient $orient
      $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set row_x [expr {$row_x + [spare_microns [[$inst getMaster] getWidth]]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    dict incr totals [$master getName]
  }
  set total_area [expr {$total_area + $area}]
  set kind [expr {$origin eq "anchor" ? "anchor" : ($index in $full ? "full" : "common")}]
  puts [format "Spare cluster %s at (%7.1f, %7.1f) %-6s %3d cells %6.1f um2 %s" \
    $cluster $x $y $kind [llength $cells] $area $pattern]
  incr index
}

global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach name [lsort [dict keys $totals]] {
  puts [format "Spare %-16s %4d" $name [dict get $totals $name]]
}
utl::info FLW 905 [format "Spare cells: %d clusters, %d full, %d cells, %.0f um2, over %d placed cells." \
  [llength $centres] [llength $full] [tcl::mathop::+ {*}[dict values $totals]] $total_area $cell_count]
