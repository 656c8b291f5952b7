# ============================================================================
# top_eco.tcl : kit-update ECO of the routed top
# ============================================================================
# Settings come from the environment (ECO_*). The layout is read from its
# DEF with the updated technology LEF and the ECO partition's abstract, and
# timed with the updated kit and the ECO partition's timing views. The
# DEF's wiring comes extracted with the updated rules, in ECO_SPEF with
# _slow.spef and _fast.spef appended.

foreach name {ECO_DEF ECO_LEFS ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SDC ECO_RC ECO_SPEF ECO_RULES ECO_ROUTING ECO_PAIRS ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR top_eco: $name is not set"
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
set output_pair [dict create]
set channel [open $::env(ECO_PAIRS) r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell first second pair
  dict set output_pair $name $pair
}
close $channel

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    puts "ERROR top_eco: no cell $name in the LEF"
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
  switch -glob -- $cell {
    sg13g2_a21oi_1 {
      $instance swapMaster [master sg13g2_a21oi_2]
    }
    sg13g2_dlygate4sd*_1 {
      # Hold repair below puts the delay back with buffers.
      $instance swapMaster [master sg13g2_buf_1]
    }
    sg13g2_o21ai_1 {
      split_cell $instance sg13g2_nand2_1 {A pair B B1 Y Y} sg13g2_or2_1 {A A1 B A2 X pair}
    }
    sg13g2_a22oi_1 {
      if {[dict exists $output_pair $name] && [dict get $output_pair $name] eq "B"} {
        split_cell $instance sg13g2_a21oi_2 {A1 B1 A2 B2 B1 pair Y Y} sg13g2_and2_1 {A A1 B A2 X pair}
      } else {
        split_cell $instance sg13g2_a21oi_2 {A1 A1 A2 A2 B1 pair Y Y} sg13g2_and2_1 {A B1 B B2 X pair}
      }
    }
    sg13g2_a221oi_1 {
      if {[dict exists $output_pair $name] && [dict get $output_pair $name] eq "B"} {
        split_cell $instance sg13g2_a21oi_2 {A1 B1 A2 B2 B1 pair Y Y} sg13g2_a21o_1 {A1 A1 A2 A2 B1 C1 X pair}
      } else {
        split_cell $instance sg13g2_a21oi_2 {A1 A1 A2 A2 B1 pair Y Y} sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1 X pair}
      }
    }
    default {
      continue
    }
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
# only the ECO's cells move. The partitions are fixed blocks and stay put.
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

# Nets that the swaps created or rewired get the placement estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
report_slack swapped

global_route -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins come from the correlation with sign-off on the routed ECO of run
# e02. Within 0.5 ns of the worst setup slack this extraction read at most
# 0.064 ns above sign-off's, and within 0.2 ns of the worst hold slack at
# most 0.087 ns above it. The SDC's clock uncertainty comes on top of both.
# The partition diodes stay where the flow put them.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_touch [get_cells -quiet partition_diode_*]

if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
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

proc route_changed {state} {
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
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  set route_settings {-bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1}
  detailed_route -output_drc $::out/route_drc.rpt {*}$route_settings

  # Longer detours can break antenna rules again.
  for {set round 1} {$round <= 2 && [check_antennas -report_file $::out/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::out/route_drc_$round.rpt {*}$route_settings
  }
}

route_changed $before

# ============================================================================
# Timing on the routed wiring
# ============================================================================
# The routed layout is extracted as between the rounds, so that the ECO ends
# on the figures that sign-off reads. Where they miss a margin, a short
# repair on the extracted wiring follows, and its nets are routed and
# extracted again. The slow and fast corners take every capacitance 1.12
# and 0.88 times the extracted one.
proc extract_routed {stage} {
  dict for {name ohms} $::cut_resistance {
    [[$::db getTech] findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $::out/${stage}_typ.spef
  source $::env(ECO_RC)

  set channel [open $::out/${stage}_typ.spef r]
  set text [read $channel]
  close $channel
  foreach corner {slow fast} factor {1.12 0.88} {
    set channel [open $::out/${stage}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    close $channel
    read_spef -corner $corner $::out/${stage}_$corner.spef
  }
  return [report_slack $stage]
}

define_process_corner -ext_model_index 0 X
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
  route_changed $state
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
write_db $out/dfe_top.odb
write_def $out/dfe_top.def
write_verilog $out/dfe_top.v
