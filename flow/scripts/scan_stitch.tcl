# ============================================================================
# scan_stitch.tcl : four scan chains stitched by placement
# ============================================================================
# Each chain starts at the flop nearest its scan_in pin, then sweeps one of
# four horizontal bands of equal flop count: eastwards through the band's
# lower half and back westwards through its upper half, in columns walked up
# and down in turn. It ends at the flop nearest its scan_out pin, which is
# never the first stage of a synchronizer.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set chains 4
set column_width 20.0

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc first_stage {inst} {
  string match {*first_stage*} [$inst getName]
}

# The flop of a list nearest a point, and the list without it
proc take_nearest {flops point {refuse {}}} {
  lassign $point px py
  set best -1
  set best_distance Inf
  set index 0
  foreach entry $flops {
    lassign $entry x y inst
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && ($refuse eq "" || ![{*}$refuse $inst])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop is left to end a chain on"
  }
  list [lindex $flops $best] [lreplace $flops $best $best]
}

# Serpentine order of {x y inst} entries by columns, westwards or eastwards
proc serpentine {entries column_width eastwards} {
  set columns {}
  foreach entry $entries {
    dict lappend columns [expr {int(floor([lindex $entry 0] / $column_width))}] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastwards} {
    set keys [lreverse $keys]
  }
  set order {}
  set upwards 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$upwards} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upwards [expr {!$upwards}]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan flops by query
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list {*}[location $inst] $inst]
  }
}
if {[llength $flops] < 4 * $chains} {
  error "only [llength $flops] scan flops found"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [take_nearest $flops [pin_location [$block findBTerm "scan_in\[$chain\]"]]] head flops
  lappend heads $head
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [take_nearest $flops [pin_location [$block findBTerm "scan_out\[$chain\]"]] first_stage] tail flops
  lappend tails $tail
}

set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  lappend order [concat \
    [list [lindex $heads $chain]] \
    [serpentine $lower $column_width 1] \
    [serpentine $upper $column_width 0] \
    [list [lindex $tails $chain]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# A port buffer beside the pin, since the flow buffered no port that was
# unused or constant before stitching
proc port_buffer {name bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMax] + round(2.0 * [$block getDefUnits])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lmap entry [lindex $order $chain] { lindex $entry 2 }]

  # Head
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer "scan_in_buffer_$chain" $scan_in $in_net $head_net
  [[lindex $members 0] findITerm SCD] connect $head_net

  # Links
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    [$inst findITerm SCD] connect [output_net $previous]
    set previous $inst
  }

  # Tail, in place of the tie cell that held the pin low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  foreach driver [lmap iterm [$out_net getITerms] { $iterm getInst }] {
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  port_buffer "scan_out_buffer_$chain" $scan_out [output_net $previous] $out_net

  puts $report "chain $chain: [llength $members] flops"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

foreach entry $flops {
  if {[[[lindex $entry 2] findITerm SCD] getNet] eq "NULL"} {
    error "[[lindex $entry 2] getName] was left out of every chain"
  }
}

# Supplies of the new port buffers
global_connect
