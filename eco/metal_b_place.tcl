# ============================================================================
# metal_b_place.tcl : candidate places of the invalidate fold
# ============================================================================
# Settings come from the environment (PLACE_*). The routed base top is read
# with its slow-corner parasitics, and each place is listed with the nets
# that its edit would tap, their layers and loads, the slack through them
# and the nearest free spares. Nothing is changed.

foreach name {PLACE_DB PLACE_LIBS PLACE_SDC PLACE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_b_place: $name is not set"
    exit 1
  }
}

foreach library $::env(PLACE_LIBS) {
  read_liberty $library
}
read_db $::env(PLACE_DB)
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PLACE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set held_layers {Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2}

proc fail {message} {
  puts "FAIL  place $message"
  exit 1
}

# ============================================================================
# Queries
# ============================================================================
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc worst_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    return "no path"
  }
  format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc worst_to {pin} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    return "no path"
  }
  format "%.3f ns" [get_property $path slack]
}

proc list_net {role net pin} {
  set layers [net_layers $net]
  set held [lmap layer $layers { expr {$layer in $::held_layers ? $layer : [continue]} }]
  puts [format "place:   %-22s %-44s loads %2d  layers %-34s %s  slack %s" $role [plain_name $net] [loads $net] \
    [join $layers " "] [expr {[llength $held] ? "HELD" : "    "}] [worst_through $pin]]
}

# ============================================================================
# Free spares
# ============================================================================
# A spare is free while its output is open. A cluster is full when it holds
# every kind of gate that the fold needs.
set needed {sg13g2_inv sg13g2_nand2 sg13g2_and2 sg13g2_or2 sg13g2_nand4}
set free_flops {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
  if {[llength [lmap iterm $outputs { expr {[$iterm getNet] eq "NULL" ? [continue] : $iterm} }]]} {
    continue
  }
  set kind [regsub {_\d+$} [[$inst getMaster] getName] ""]
  if {$kind eq "sg13g2_dfrbp"} {
    lappend free_flops $inst
  }
  dict lappend clusters $cluster $kind $inst
}

proc nearest_flop {place} {
  set best ""
  foreach inst $::free_flops {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  format "%s at (%.1f, %.1f), %.0f um" [$best getName] {*}[centre $best] $best_distance
}

proc nearest_cluster {place} {
  set best ""
  dict for {cluster members} $::clusters {
    set kinds [dict keys $members]
    if {[llength [lmap kind $::needed { expr {$kind in $kinds ? [continue] : $kind} }]]} {
      continue
    }
    lassign [centre [dict get $members sg13g2_nand2]] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
      set best_place [list $x $y]
    }
  }
  format "cluster %s at (%.1f, %.1f), %.0f um" $best {*}$best_place $best_distance
}

proc midpoint {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $insts]}]
    set y [expr {$y + $cy / [llength $insts]}]
  }
  list $x $y
}

puts "place: [llength $free_flops] free spare flip-flops, [dict size $clusters] clusters with a free gate"

# ============================================================================
# Dealer's sequence code
# ============================================================================
# The flag clears bits 2 and 1 of the code's D inputs on an invalidate
# while it is set, is set from the invalidate pulse, and is cleared on the
# view code (101) at the same D inputs.
set pending [find_register {u_pair_dealer.invalidate_pending*}]
set codes {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend codes [find_register "u_pair_dealer.east_sequence_code\\\[$bit\\\]*"]
}
puts "place: dealer, sequence code"
foreach code $codes bit {0 1 2} {
  puts [format "place:   register %-44s at (%.1f, %.1f)" [plain_name $code] {*}[centre $code]]
  list_net "code D, bit $bit" [net_of $code D] "[$code getName]/D"
}
puts [format "place:   register %-44s at (%.1f, %.1f)" [plain_name $pending] {*}[centre $pending]]
list_net "invalidate pulse" [net_of $pending Q] "[$pending getName]/Q"
foreach code $codes bit {0 1 2} {
  list_net "core reset, bit $bit" [net_of $code RESET_B] "[$code getName]/RESET_B"
}
set dealer [midpoint [concat $codes [list $pending]]]
puts [format "place:   middle of the taps (%.1f, %.1f): flip-flop %s, %s" {*}$dealer [nearest_flop $dealer] [nearest_cluster $dealer]]

# ============================================================================
# Merger's write enable
# ============================================================================
# The flag would gate the write of code 110 behind the captured code, which
# feeds the 64 entries, their clock-gate enables and the write pointer.
set captures {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend captures [find_register "u_east_merger.sequence_capture\\\[$bit\\\]*"]
}
puts "place: merger, write enable"
foreach capture $captures bit {0 1 2} {
  puts [format "place:   register %-44s at (%.1f, %.1f)" [plain_name $capture] {*}[centre $capture]]
  list_net "captured code, bit $bit" [net_of $capture Q] "[$capture getName]/Q"
}
set gates [lmap inst [$block getInsts] {
  expr {[string match {u_east_merger.g_order?*?.u_gate*} [plain_name $inst]] && [$inst findITerm GATE] ne "NULL" ? $inst : [continue]}
}]
set worst ""
foreach gate $gates {
  set slack [worst_to "[$gate getName]/GATE"]
  if {$slack ne "no path" && ($worst eq "" || [lindex $slack 0] < [lindex $worst 0])} {
    set worst [list [lindex $slack 0] [plain_name $gate]]
  }
}
puts [format "place:   %d entry clock gates, worst enable slack %s ns at %s" [llength $gates] {*}$worst]
for {set bit 0} {$bit < 7} {incr bit} {
  set pointer [find_register "u_east_merger.write_pointer\\\[$bit\\\]*"]
  puts [format "place:   write pointer bit %d D slack %s" $bit [worst_to "[$pointer getName]/D"]]
}
set merger [midpoint $captures]
puts [format "place:   middle of the taps (%.1f, %.1f): flip-flop %s, %s" {*}$merger [nearest_flop $merger] [nearest_cluster $merger]]
