# ============================================================================
# metal_procs.tcl : queries and edits of the metal-only revisions
# ============================================================================
# Sourced by the edit scripts, which set block, dbu and held_layers first.

set rerouted [dict create]
set tapped   [dict create]

proc fail {item message} {
  puts "FAIL  $item $message"
  exit 1
}

# ============================================================================
# Netlist queries
# ============================================================================
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return NULL
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Inputs that a net drives, less the scan data pins of the chains
proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net before any buffers that drive this one
proc source_net {net} {
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
      break
    }
    set net [signal_net [[$output getInst] findITerm A]]
  }
  return $net
}

proc other_input {iterm} {
  set gate [$iterm getInst]
  foreach pin {A B} {
    if {$pin ne [[$iterm getMTerm] getName]} {
      return [$gate findITerm $pin]
    }
  }
}

# Layers and cut layers of a net's routed wire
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

proc cell_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# Registers reached from a net through combinational cells
proc registers_fed {net} {
  set registers [dict create]
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [loads $current] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set registers [plain_name $inst] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [signal_net $output] ne "NULL"} {
            lappend next [signal_net $output]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}

proc list_layers {title nets} {
  set held {}
  foreach net $nets {
    set layers [net_layers $net]
    set on_held [lmap layer $layers { expr {$layer in $::held_layers ? $layer : [continue]} }]
    puts [format "metal: %-14s %-40s %s" $title [plain_name $net] [join $layers " "]]
    if {[llength $on_held]} {
      lappend held "[plain_name $net] ([join $on_held {, }])"
    }
  }
  return $held
}

# A spare is free while its output is open.
proc collect_spares {} {
  set ::free [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
    if {[llength [lmap iterm $outputs { expr {[$iterm getNet] eq "NULL" ? [continue] : $iterm} }]] == 0} {
      dict lappend ::free [regsub {_\d+$} [[$inst getMaster] getName] ""] $inst
    }
  }
  dict for {function spares} $::free {
    puts "metal: [llength $spares] free spares of $function"
  }
}

proc midpoint {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0] / [llength $places]}]
    set y [expr {$y + [lindex $place 1] / [llength $places]}]
  }
  list $x $y
}

proc nearest_spare {function place} {
  if {![dict exists $::free $function] || ![llength [dict get $::free $function]]} {
    fail spares "no free spare of $function is left"
  }
  set best ""
  foreach inst [dict get $::free $function] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $best]
  return $best
}

proc reroute {net} {
  dict set ::rerouted [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    reroute $old
  }
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  reroute $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# A tapped register output gains pins and keeps its wires.
proc tap {inst pin net} {
  set iterm [$inst findITerm $pin]
  reroute [$iterm getNet]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict lappend ::tapped [$net getName] "[$inst getName] $pin"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every net that lost a pin loses its wires here, and metal_route.tcl routes
# it again with every other wire held. A tapped net keeps its wires, and
# metal_route.tcl routes a branch from its driver to the new pins.
proc write_nets {path} {
  set channel [open $path w]
  foreach net [dict values $::rerouted] {
    set layers [net_layers $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel [join [list [$net getName] whole "" [join $layers " "]] \t]
  }
  dict for {name pins} $::tapped {
    puts $channel [join [list $name branch [join $pins ";"] [join [net_layers [$::block findNet $name]] " "]] \t]
  }
  close $channel
}
