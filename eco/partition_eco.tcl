# ============================================================================
# partition_eco.tcl : kit-update ECO of the routed partition
# ============================================================================
# Settings come from the environment (ECO_*). The layout is read from its
# DEF with the updated technology LEF, and timed with the updated kit.

foreach name {ECO_DEF ECO_LEFS ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SDC ECO_RC ECO_RULES ECO_ROUTING ECO_PAIRS ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR partition_eco: $name is not set"
    exit 1
  }
}
set out $::env(ECO_OUT)
file mkdir $out

# ============================================================================
# Layout
# ============================================================================
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]

# The platform's RC script sets every via to a tenth of the LEF's cut
# resistance for its estimates. Extraction takes the LEF's values, as
# sign-off's does, so they are kept here and put back before each extraction.
set cut_resistance [dict create]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the frozen wiring
# ----------------------------------------------------------------------------
# The global route leaves out every net that keeps its detailed wires, so
# the frozen wiring is extracted with the updated rules, widened to the slow
# and fast corners as sign-off widens them. The extractor refuses the wiring
# once cells have moved under it, so this comes first. Nets that the ECO
# adds get the placement estimate.
proc widened_rules {source factor path} {
  set channel [open $source r]
  set lines [split [read $channel] \n]
  close $channel
  set capacitance 0
  set output {}
  foreach line $lines {
    if {[regexp {^Metal\s+\d+\s+(\w+)} $line -> kind]} {
      set capacitance [expr {$kind ne "RESOVER"}]
    } elseif {$capacitance && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
      lassign $line spacing coupling fringe resistance
      set line [join [list $spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance] " "]
    }
    lappend output $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

define_process_corner -ext_model_index 0 X
foreach corner {slow fast} factor {1.12 0.88} {
  widened_rules $::env(ECO_RULES) $factor $out/rules_$corner.rules
  extract_parasitics -ext_model_file $out/rules_$corner.rules
  write_spef $out/frozen_$corner.spef
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

remove_fillers

# Every cell as it stands, to find what the ECO moved, resized or added
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] \
    [$instance getOrient] [$instance getPlacementStatus]]
}

# ============================================================================
# Banned cells
# ============================================================================
# Output pair of each two-pair cell, from the timing on the released kit
source [file join [file dirname [info script]] replacements.tcl]
set output_pair [read_output_pairs $::env(ECO_PAIRS)]

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    puts "ERROR partition_eco: no cell $name in the LEF"
    exit 1
  }
  return $master
}

# Replace one cell by an output gate and a gate that feeds it. Each wiring
# entry names a pin of the new gate and the old pin whose net it takes, or
# "pair" for the net between the two gates.
proc split_cell {instance output_cell output_wiring feed_cell feed_wiring} {
  set name [$instance getName]
  set location [$instance getLocation]
  set orient [$instance getOrient]
  set nets [dict create]
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $instance

  set pair_net [odb::dbNet_create $::block "${name}_inner"]
  set output [odb::dbInst_create $::block [master $output_cell] $name]
  set feed [odb::dbInst_create $::block [master $feed_cell] "${name}_feed"]
  foreach gate [list $output $feed] wiring [list $output_wiring $feed_wiring] {
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    foreach {pin source} $wiring {
      if {$source eq "pair"} {
        [$gate findITerm $pin] connect $pair_net
      } elseif {[dict exists $nets $source]} {
        [$gate findITerm $pin] connect [dict get $nets $source]
      }
    }
  }
}

set swapped [dict create]
foreach instance [$block getInsts] {
  set cell [[$instance getMaster] getName]
  set name [$instance getName]
  set pair [expr {[dict exists $output_pair $name] ? [dict get $output_pair $name] : "A"}]
  set rule [replacement $cell $pair]
  if {[llength $rule] == 1} {
    $instance swapMaster [master $rule]
  } elseif {[llength $rule] == 4} {
    split_cell $instance {*}$rule
  } else {
    continue
  }
  dict incr swapped $cell
}
dict for {cell count} $swapped {
  puts [format "eco: replaced %-22s %6d" $cell $count]
}
global_connect

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every cell of the frozen layout that kept its master is locked, so that
# only the ECO's cells move.
proc legalize {} {
  set locked {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [lindex [dict get $::before $name] 0] eq [[$instance getMaster] getName]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# ============================================================================
# Timing on the updated kit
# ============================================================================
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(ECO_RC)
source $::env(ECO_ROUTING)

proc report_slack {stage} {
  set worst [dict create setup 1e9 hold 1e9]
  foreach corner {slow fast} {
    foreach check {max min} title {setup hold} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $check -group_path_count 1 -sort_by_slack] 0]
      set slack [get_property $path slack]
      puts [format "eco: %-14s %-4s %-5s %7.3f ns  %s" $stage $corner $title $slack \
        [get_full_name [get_property $path endpoint]]]
      dict set worst $title [expr {min([dict get $worst $title], $slack)}]
    }
  }
  report_tns -digits 3
  return $worst
}

# Hold repair pads ends that already meet the margin, against coupling and
# variation that sign-off doesn't time, so it runs only where an end misses.
proc repair_hold {margin} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {[get_property $path slack] < $margin} {
      repair_timing -hold -hold_margin $margin -allow_setup_violations
      return
    }
  }
  puts "eco: hold repair skipped, every end meets [format %.3f $margin] ns"
}

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/frozen_$corner.spef
}
report_slack swapped

global_route -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins come from the correlation with sign-off on the routed ECO of run
# k09. This extraction read setup 0.07 to 0.13 ns below sign-off's on its 50
# worst endpoints, and at most 0.041 ns above it on any endpoint. At the
# fast corner hold read at most 0.012 ns above sign-off's. The SDC's clock
# uncertainty comes on top of both.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Hold buffers of the frozen layout (ECO_REMOVE_HOLD_BUFFERS = 1, first
# round) are taken out and hold is repaired anew, since the heavier wires of
# the update slow the short paths. The nets that they joined are routed again.
set joined {}
set hold_buffers {}
if {[info exists ::env(ECO_REMOVE_HOLD_BUFFERS)] && $::env(ECO_REMOVE_HOLD_BUFFERS)} {
  foreach instance [$block getInsts] {
    if {[regexp {^hold\d+$} [$instance getName]] && [string match sg13g2_buf_* [[$instance getMaster] getName]]} {
      lappend hold_buffers [$instance getName]
      foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend joined [[$iterm getNet] getName]
        }
      }
    }
  }
}

# ECO_REPAIR = 0 leaves the repair out, which measures what the replaced
# cells alone cost.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  global_route -start_incremental
  # An empty list would take out every buffer, the clock tree's too.
  if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
  }
  puts "eco: removed [llength $hold_buffers] hold buffers of the start layout"
  repair_design
  repair_timing -setup -setup_margin $setup_margin

  # Cells with setup slack beyond the margin are downsized to win back area,
  # but only in a round that starts on extracted wiring alone. After the
  # swaps, the rerouted nets ended 0.7 ns slower than their placement
  # estimate (run k10), so downsizing on that estimate would be undone.
  if {[dict size $swapped] == 0} {
    repair_timing -recover_power 100 -setup_margin $setup_margin
  }
  repair_hold $hold_margin
  legalize
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  report_slack repaired
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Wires of every net that gained, lost or moved a pin since STATE are
# removed, and the router completes them beside the frozen wiring.
proc cell_state {} {
  set state [dict create]
  foreach instance [$::block getInsts] {
    dict set state [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] \
      [$instance getOrient] [$instance getPlacementStatus]]
  }
  return $state
}

proc route_changed {state extra} {
  set touched [dict create]
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    if {[dict exists $state $name] && [lrange [dict get $state $name] 0 2] eq $now} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  set route_settings {-bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1}
  detailed_route -output_drc $::out/route_drc.rpt {*}$route_settings

  # Longer detours can break antenna rules again.
  for {set round 1} {$round <= 2 && [check_antennas -report_file $::out/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::out/route_drc_$round.rpt {*}$route_settings
  }
}

route_changed $before $joined

# ============================================================================
# Timing on the routed wiring
# ============================================================================
# The whole routed layout is extracted as at the start, so that the ECO ends
# on the figures that sign-off reads. Where they miss a margin, a short
# repair on the extracted wiring follows, and its nets are routed and
# extracted again.
proc extract_routed {stage} {
  dict for {name ohms} $::cut_resistance {
    [[$::db getTech] findLayer $name] setResistance $ohms
  }
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::out/rules_$corner.rules
    write_spef $::out/${stage}_$corner.spef
  }
  source $::env(ECO_RC)
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/${stage}_$corner.spef
  }
  return [report_slack $stage]
}

set routed [extract_routed routed]
for {set pass 1} {$pass <= 2} {incr pass} {
  if {[dict get $routed setup] >= $setup_margin && [dict get $routed hold] >= $hold_margin} {
    break
  }
  set state [cell_state]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  legalize
  global_route -end_incremental
  route_changed $state {}
  set routed [extract_routed finished_$pass]
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
set added 0
set removed 0
set resized 0
set moved 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$instance getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$instance getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$instance getLocation]} {
    incr moved
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 0]]} {
    incr removed
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"

set left 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
                                          sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_o21ai_1}} {
    incr left
  }
}
puts "eco: banned instances left $left"

# The database keeps the LEF's cut resistance, since the views and the
# extraction between rounds are made from it.
dict for {name ohms} $cut_resistance {
  [[$db getTech] findLayer $name] setResistance $ohms
}
write_db $out/dfe_partition.odb
write_def $out/dfe_partition.def
write_verilog $out/dfe_partition.v
