# ============================================================================
# top_routed_hold.tcl : hold repair of the routed top on its extracted wiring
# ============================================================================
# Detailed routing can take a hold end below the margin that the repair
# after global routing left it (scan_in[0] of the grade top, from +0.100 ns
# there to -0.0002 ns in the flat check, run r08). The routed wiring is
# extracted as the flat check extracts it, ends under ROUTED_HOLD_MARGIN get
# hold buffers, and only the nets of new or moved cells are routed again.
# The flow sources the file inside a procedure, so shared names are global.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set ::routed_hold_out $::env(REPORTS_DIR)/routed_hold
file mkdir $::routed_hold_out

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Cut layers take the technology LEF's resistance, and the slow and fast
# corners 1.12 and 0.88 times the extracted capacitance, as in the flat
# check.
set channel [open $::env(TECH_LEF) r]
set layer ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel

define_process_corner -ext_model_index 0 X

proc extract_routed {stage} {
  extract_parasitics -ext_model_file $::env(ROUTED_HOLD_RULES)
  write_spef $::routed_hold_out/${stage}_typ.spef
  set channel [open $::routed_hold_out/${stage}_typ.spef r]
  set text [read $channel]
  close $channel
  foreach corner {slow fast} factor {1.12 0.88} {
    set channel [open $::routed_hold_out/${stage}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    close $channel
    read_spef -corner $corner $::routed_hold_out/${stage}_$corner.spef
  }
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts [format "routed hold: %-8s %-4s %7.4f ns  %s" $stage $corner $slack \
      [get_full_name [get_property $path endpoint]]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set margin $::env(ROUTED_HOLD_MARGIN)
if {[extract_routed routed] >= $margin} {
  puts "routed hold: every end meets [format %.3f $margin] ns, no repair"
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every routed cell is locked while the new buffers are legalized, so that
# only they move.
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] \
    [$instance getOrient]]
}

set_dont_touch [get_cells -quiet partition_diode_*]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -allow_setup_violations

set locked {}
foreach instance [$block getInsts] {
  if {[dict exists $before [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
puts "routed hold: [dict size $touched] nets routed again"
detailed_route -output_drc $::routed_hold_out/route_drc.rpt {*}$::arguments

set worst [extract_routed repaired]
if {$worst < $margin} {
  puts "routed hold: [format %.4f $worst] ns left under the margin"
}
