# ============================================================================
# top_scan_stitch.tcl : top scan chains by clock domain and placement
# ============================================================================
# The top has three chains in the core domain and one in the link domain
# (chain 3). Chain 0 takes the core flops west of the die's middle, chains 1
# and 2 the western and eastern halves of the rest. Each chain starts at the
# flop nearest its scan_in pin, runs north through the western half of its
# flops in bands and back south through the eastern half, and ends at the
# flop nearest its scan_out pin. The two stages of a synchronizer stay next
# to each other, first stage first, so that no chain ends on a first stage
# and a first stage feeds nothing but its second stage. The partitions'
# chains (4m+4 to 4m+7 for partition m) are joined to their scan_out pins.

set block [ord::get_db_block]
set band_height 20.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc centre {object} {
  set box [$object getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $output connect $net
  }
  return $net
}

# Port that a register's clock comes from, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

# ----------------------------------------------------------------------------
# Scan flops by query, with each synchronizer as one unit
# ----------------------------------------------------------------------------
set second_stages {}
set units {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {![string match {*.first_stage*} [$inst getName]]} continue
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "first stage [$inst getName] does not feed exactly one second stage"
  }
  set second [[lindex $loads 0] getInst]
  dict set second_stages [$second getName] 1
  lappend units [list {*}[centre $inst] [list $inst $second]]
}
set synchronizers [llength $units]

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match {*.first_stage*} [$inst getName]] || [dict exists $second_stages [$inst getName]]} continue
  lappend units [list {*}[centre $inst] [list $inst]]
}

# ----------------------------------------------------------------------------
# Chains by domain and place
# ----------------------------------------------------------------------------
set middle [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
set members [dict create 0 {} 1 {} 2 {} 3 {}]
set east {}
foreach unit $units {
  lassign $unit x y insts
  set domain [clock_source [lindex $insts 0]]
  if {$domain eq "clk_link"} {
    dict lappend members 3 $unit
  } elseif {$domain ne "clk_core"} {
    error "[[lindex $insts 0] getName] is clocked from $domain"
  } elseif {$x < $middle} {
    dict lappend members 0 $unit
  } else {
    lappend east $unit
  }
}
set east [lsort -real -index 0 $east]
set half [expr {[llength $east] / 2}]
dict set members 1 [lrange $east 0 [expr {$half - 1}]]
dict set members 2 [lrange $east $half end]

# The unit of a list nearest a point, and the list without it
proc take_nearest {units point} {
  lassign $point px py
  set best 0
  set best_distance Inf
  set index 0
  foreach unit $units {
    set distance [expr {abs([lindex $unit 0] - $px) + abs([lindex $unit 1] - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list [lindex $units $best] [lreplace $units $best $best]
}

# Bands of the given height, walked west-east and east-west in turn
proc bands {units band_height northwards} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {int(floor([lindex $unit 1] / $band_height))}] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$northwards} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastwards 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The tail drives the scan_out pin through a port buffer. Where a buffer
# held the pin low, it is kept and its tie cell goes; where a tie cell drove
# the pin itself, a new buffer beside the pin takes its place.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} {
    error "$port has no driver"
  }
  set cell [$driver getInst]
  if {[$cell findITerm A] ne "NULL"} {
    set input [$cell findITerm A]
    set tie_net [$input getNet]
    $input connect $net
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 1} {
      return
    }
    set cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  } else {
    # Brackets in an instance name are escaped differently by the parasitics
    # writer and readers, so the buffer takes the bit number without them.
    set buffer_name "[string map {\[ _ \] {}} $port]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $net
    lassign [centre $bterm] x y
    $buffer setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
    $buffer setPlacementStatus PLACED
  }
  if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
    error "$port was held low by [$cell getName], which is no tie cell"
  }
  odb::dbInst_destroy $cell
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {0 1 2 3} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  lassign [take_nearest [dict get $members $chain] [centre $scan_in]] head rest
  lassign [take_nearest $rest [centre $scan_out]] tail rest
  set rest [lsort -real -index 0 $rest]
  set half [expr {[llength $rest] / 2}]
  set order [concat [list $head] \
    [bands [lrange $rest 0 [expr {$half - 1}]] $band_height 1] \
    [bands [lrange $rest $half end] $band_height 0] \
    [list $tail]]
  set insts [concat {*}[lmap unit $order { lindex $unit 2 }]]

  # Head from the scan_in pin, through a buffer beside it
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  [[lindex $insts 0] findITerm SCD] connect $in_net
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$in_net getName] \
    -location [centre $scan_in] -buffer_name scan_in_buffer -net_name scan_in_net

  # Links and tail
  set previous [lindex $insts 0]
  foreach inst [lrange $insts 1 end] {
    [$inst findITerm SCD] connect [output_net $previous]
    set previous $inst
  }
  drive_scan_out "scan_out\[$chain\]" [output_net $previous]

  puts $report "chain $chain: [llength $insts] flops"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan chain %2d: %5d flops, %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Partition chains
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_partition"} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> partition]} {
    error "partition instance [$inst getName] has no number"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $partition + 4 + $bit}]
    set pin [$inst findITerm "scan_out\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "partition_scan_out_$chain"]
      $pin connect $net
    }
    drive_scan_out "scan_out\[$chain\]" $net
    puts $report "chain $chain: [$inst getName]/scan_out\[$bit\]"
  }
}
close $report

foreach unit $units {
  foreach inst [lindex $unit 2] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      error "[$inst getName] was left out of every chain"
    }
  }
}
global_connect
puts "Scan: [llength $units] units, $synchronizers of them synchronizers kept whole"
