# ============================================================================
# layout_checks.tcl : procedures shared by the layout checks
# ============================================================================

set failures 0

proc result {name passed text} {
  if {$passed} {
    puts [format "PASS  %-20s %s" $name $text]
  } else {
    puts [format "FAIL  %-20s %s" $name $text]
    incr ::failures
  }
}

proc finish {title} {
  puts "$title: $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# A missing input ends the check at once, as a failure.
proc require_files {files} {
  if {![llength $files]} {
    result inputs 0 "no input file named"
    finish inputs
  }
  foreach file $files {
    if {![file readable $file]} {
      result inputs 0 "$file is missing"
      finish inputs
    }
  }
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      result inputs 0 "$name is not set"
      finish inputs
    }
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc names {objects {limit 4}} {
  set shown [lmap object [lrange $objects 0 [expr {$limit - 1}]] { $object getName }]
  if {[llength $objects] > $limit} {
    lappend shown "and [expr {[llength $objects] - $limit}] more"
  }
  join $shown ", "
}

# ----------------------------------------------------------------------------
# Layout from DEF
# ----------------------------------------------------------------------------
proc read_layout {lefs def} {
  require_files [concat $lefs [list $def]]
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  result inputs 1 "[file tail $def] with [llength $lefs] LEF files"
}

# ----------------------------------------------------------------------------
# Areas of rectangles {x0 y0 x1 y1}
# ----------------------------------------------------------------------------
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Parts of a rectangle that a list of rectangles leaves uncovered
proc uncovered {target cuts} {
  set pieces [list $target]
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    set remaining {}
    foreach piece $pieces {
      if {![overlaps $piece $cut]} {
        lappend remaining $piece
        continue
      }
      lassign $piece x0 y0 x1 y1
      if {$x0 < $cx0} { lappend remaining [list $x0 $y0 $cx0 $y1] }
      if {$cx1 < $x1} { lappend remaining [list $cx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $cx0)}]
      set mx1 [expr {min($x1, $cx1)}]
      if {$y0 < $cy0} { lappend remaining [list $mx0 $y0 $mx1 $cy0] }
      if {$cy1 < $y1} { lappend remaining [list $mx0 $cy1 $mx1 $y1] }
    }
    set pieces $remaining
  }
  set area 0.0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Signal wires of a DEF
# ----------------------------------------------------------------------------
# Each routed segment of the NETS section as {net layer x0 y0 x1 y1} in
# microns. Vias count on the layer of the statement that holds them.
proc def_signal_wires {def} {
  set channel [open $def r]
  set units 1000.0
  set in_nets 0
  set net ""
  set wires {}
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
        set units [expr {double($value)}]
      }
      if {[regexp {^\s*NETS\s+\d+} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^\s*END\s+NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    }
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)$} $line -> layer rest]} continue
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
    set last_x ""
    set last_y ""
    set previous {}
    foreach {whole x y} $points {
      if {$x eq "*"} { set x $last_x }
      if {$y eq "*"} { set y $last_y }
      set point [list [expr {$x / $units}] [expr {$y / $units}]]
      if {[llength $previous]} {
        lassign $previous px py
        lassign $point qx qy
        lappend wires [list $net $layer [expr {min($px, $qx)}] [expr {min($py, $qy)}] \
          [expr {max($px, $qx)}] [expr {max($py, $qy)}]]
      } else {
        lappend wires [list $net $layer {*}$point {*}$point]
      }
      set previous $point
      set last_x $x
      set last_y $y
    }
  }
  close $channel
  return $wires
}

proc routing_level {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 99
  }
  $layer getRoutingLevel
}

# Top routing layer that a flow configuration sets
proc flow_top_layer {config} {
  require_files [list $config]
  set channel [open $config r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    return ""
  }
  return $layer
}

# ----------------------------------------------------------------------------
# Registers and scan chains
# ----------------------------------------------------------------------------
proc has_pin {master name} {
  expr {[$master findMTerm $name] ne "NULL"}
}

# A register stores data (D with Q or Q_N); a scan register also has SCD.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [has_pin $master D] && ([has_pin $master Q] || [has_pin $master Q_N])}
}

proc is_scan_register {inst} {
  expr {[is_register $inst] && [has_pin [$inst getMaster] SCD] && [has_pin [$inst getMaster] SCE]}
}

# Buffers, inverters and delay cells: one signal input and one signal output
proc is_repeater {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch -- [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs that a net reaches through repeaters: {register INST},
# {block INST/PIN} or {port NAME}
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        set output [output_of $inst]
        if {$output ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {$pin eq "SCD"} {
        lappend loads [list register $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block "[$inst getName]/$pin"]
      }
    }
  }
  return $loads
}

# Walk a chain from a net: {end registers error}, where end is the port or
# block pin that it reaches, or empty with the reason in error.
proc walk_chain {net} {
  set registers {}
  set visited {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set error "[llength $loads] scan inputs after [llength $registers] registers"
      return [list "" $registers $error]
    }
    lassign [lindex $loads 0] kind object
    if {$kind ne "register"} {
      return [list $object $registers ""]
    }
    if {[dict exists $visited $object]} {
      return [list "" $registers "loop at [$object getName]"]
    }
    dict set visited $object 1
    lappend registers $object
    set net NULL
    foreach pin {Q Q_N} {
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [scan_loads [$iterm getNet]]]} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return [list "" $registers "[$object getName] drives no scan input"]
    }
  }
}

# Net of a port or of a block's pin
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  $bterm getNet
}

proc first_stage {inst} {
  string match {*first_stage*} [$inst getName]
}

# Chains from scan_in[k] to scan_out[k] for each k in a list: checks the ends,
# the tails and that every register is a scan register on exactly one chain.
proc check_chains {chains} {
  set block [ord::get_db_block]
  set on_chain {}
  set lengths {}
  foreach chain $chains {
    set start "scan_in\[$chain\]"
    set net [port_net $start]
    if {$net eq "NULL"} {
      result chain_$chain 0 "$start is missing or drives nothing"
      continue
    }
    lassign [walk_chain $net] end registers error
    if {$error ne ""} {
      result chain_$chain 0 "from $start: $error"
      continue
    }
    set tail [lindex $registers end]
    if {$end ne "scan_out\[$chain\]"} {
      result chain_$chain 0 "from $start ends at $end, not at scan_out\[$chain\]"
    } elseif {![llength $registers]} {
      result chain_$chain 0 "from $start holds no register"
    } elseif {[first_stage $tail]} {
      result chain_$chain 0 "ends on the synchronizer first stage [$tail getName]"
    } else {
      result chain_$chain 1 "$start to $end, [llength $registers] registers, tail [$tail getName]"
    }
    foreach inst $registers {
      dict incr on_chain $inst
    }
  }

  set plain {}
  set off_chain {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    incr registers
    if {![is_scan_register $inst]} {
      lappend plain $inst
    } elseif {![dict exists $on_chain $inst]} {
      lappend off_chain $inst
    }
  }
  result scan_registers [expr {![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] of $registers registers are not scan registers: [names $plain]" \
                            : "all $registers registers are scan registers"}]
  result scan_coverage [expr {![llength $off_chain]}] \
    [expr {[llength $off_chain] ? "[llength $off_chain] scan registers on no chain: [names $off_chain]" \
                                : "every scan register is on a chain"}]
}
