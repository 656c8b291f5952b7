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

# Value of a setting that a flow configuration exports, with its
# continuation lines joined, or empty
proc flow_setting {config name} {
  require_files [list $config]
  set channel [open $config r]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  regsub -all {\s+} [string trim $value] " " value
  return $value
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares are named spare_CLUSTER_KIND_N. Every cluster holds each kind of
# SPARE_CELLS, a full one also each kind of SPARE_RARE_CELLS, and SPARE_FLOPS
# flops are spread over them. The check reads those settings from the flow
# configuration and judges kinds, ties, places and reach. At a top, no spare
# may lie in the box named by channels (the partition cluster), and only the
# cells of its units (hierarchical names) outside that box count for the
# reach. Its repeaters and port buffers along the die's edges, and every
# cell in a channel, are served from the nearest cluster, at the channels'
# ends.
proc spare_cluster {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    return ""
  }
  return $cluster
}

# Port that a net is driven from through repeaters, or empty
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [is_repeater [[$iterm getInst] getMaster]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input getSigType] in {SIGNAL CLOCK} && [$input getIoType] eq "INPUT"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc check_spares {config {channels {}}} {
  set block [ord::get_db_block]
  set common [flow_setting $config SPARE_CELLS]
  set rare   [flow_setting $config SPARE_RARE_CELLS]

  set spares {}
  foreach inst [$block getInsts] {
    if {[spare_cluster $inst] ne ""} {
      lappend spares $inst
    }
  }
  if {$common eq ""} {
    if {[llength $spares]} {
      result spare_cells 0 "[llength $spares] spare cells placed, none set in [file tail $config]: [names $spares]"
    }
    return
  }

  set flop       [flow_setting $config SPARE_FLOP]
  set flop_count [flow_setting $config SPARE_FLOPS]
  set ties       [list [flow_setting $config SPARE_TIE_LOW] [flow_setting $config SPARE_TIE_HIGH]]
  set fanout     [flow_setting $config SPARE_TIE_FANOUT]
  set reach      [flow_setting $config SPARE_REACH]
  set full_reach [flow_setting $config SPARE_FULL_REACH]
  if {$full_reach eq ""} {
    set full_reach $reach
  }
  set banned [flow_setting $config DONT_USE_CELLS]
  set clock  [flow_setting $config SPARE_CLOCK]
  if {$clock eq ""} {
    set clock clk_core
  }

  # Kinds by cluster
  set problems {}
  set kinds {}
  set contents {}
  set area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr kinds $name
    dict set contents [spare_cluster $inst] $name 1
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name in $banned} {
      lappend problems "[$inst getName] is the banned $name"
    } elseif {$name ni [concat $common $rare [list $flop] $ties]} {
      lappend problems "[$inst getName] is $name, of no spare kind"
    }
  }
  set full_clusters {}
  dict for {cluster names} $contents {
    set missing [lmap name $common { expr {[dict exists $names $name] ? [continue] : $name} }]
    if {[llength $missing]} {
      lappend problems "cluster $cluster lacks [join $missing {, }]"
    }
    set rare_missing [lmap name $rare { expr {[dict exists $names $name] ? [continue] : $name} }]
    if {![llength $missing] && ![llength $rare_missing]} {
      lappend full_clusters $cluster
    }
  }
  set flops [expr {[dict exists $kinds $flop] ? [dict get $kinds $flop] : 0}]
  if {$flops != $flop_count} {
    lappend problems "$flops spare flops, $flop_count set"
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {decap|fill|tap} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set listing [lmap name [concat $common $rare [list $flop] $ties] {
    expr {[dict exists $kinds $name] ? "[regsub {^sg13g2_} $name {}] [dict get $kinds $name]" : [continue]}
  }]
  result spare_cells [expr {[dict size $contents] > 0 && ![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] found, first: [join [lrange $problems 0 2] {; }]" \
      : [format "%d cells in %d clusters (%d full), %.0f um2, %.2f%% of the standard cells: %s" [llength $spares] \
          [dict size $contents] [llength $full_clusters] $area [expr {100.0 * $area / max($cell_area, 1.0)}] [join $listing {, }]]}]

  # Inputs on tie cells of at most the fanout limit, outputs open, flop
  # clocks on a net that clocks the design's own registers
  set faults {}
  set tie_nets 0
  foreach inst $spares {
    set name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$name in $ties} {
          incr tie_nets
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$net eq "NULL" || $loads > $fanout || [llength [$net getBTerms]]} {
            lappend faults "$pin drives [expr {$net eq "NULL" ? 0 : $loads}] inputs"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$pin is connected to [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$pin is open"
        continue
      }
      if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        if {[clock_source $net] ne $clock} {
          lappend faults "$pin is on [$net getName], which the tree does not carry from $clock"
        }
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [[[$other getInst] getMaster] getName] in $ties \
              && [spare_cluster [$other getInst]] ne ""} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend faults "$pin is on [$net getName], not on a spare tie cell"
      }
    }
  }
  result spare_ties [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] found, first: [join [lrange $faults 0 2] {; }]" \
      : "every input on one of $tie_nets tie cells of at most $fanout loads, every output open, $flops flops clocked from $clock"}]

  # None in a macro, a placement blockage (halos and keep-outs among them)
  # or a channel
  set keep_clear {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_clear [list "macro [$inst getName]" [box_microns [$inst getBBox]]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keep_clear [list "[expr {[$blockage isSoft] ? "soft" : "hard"}] blockage" [box_microns [$blockage getBBox]]]
  }
  if {[llength $channels]} {
    lappend keep_clear [list channel $channels]
  }
  set misplaced {}
  foreach inst $spares {
    set box [box_microns [$inst getBBox]]
    foreach entry $keep_clear {
      lassign $entry what area_box
      if {[overlaps $box $area_box]} {
        lappend misplaced "[$inst getName] in $what"
        break
      }
    }
  }
  result spare_places [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] spares misplaced, first: [join [lrange $misplaced 0 2] {; }]" \
      : "none in a macro, a placement blockage[expr {[llength $channels] ? " or a channel" : ""}]"}]

  # Greatest distance from a standard cell to the middle of a cluster and
  # of a full cluster
  set sums {}
  foreach inst $spares {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set cluster [spare_cluster $inst]
    if {[dict exists $sums $cluster]} {
      lassign [dict get $sums $cluster] count sum_x sum_y
    } else {
      lassign {0 0.0 0.0} count sum_x sum_y
    }
    dict set sums $cluster [list [incr count] [expr {$sum_x + ($x0 + $x1) / 2.0}] [expr {$sum_y + ($y0 + $y1) / 2.0}]]
  }
  set middles {}
  set full_middles {}
  dict for {cluster entry} $sums {
    lassign $entry count sum_x sum_y
    set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend middles $middle
    if {$cluster in $full_clusters} {
      lappend full_middles $middle
    }
  }
  set farthest 0.0
  set farthest_full 0.0
  set worst ""
  set cells 0
  set channel_cells 0
  set channel_farthest 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_cluster $inst] ne "" || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {decap|fill|tap} [$master getName]]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set nearest Inf
    foreach middle $middles {
      lassign $middle mx my
      set nearest [expr {min($nearest, hypot($x - $mx, $y - $my))}]
    }
    if {[llength $channels] && ([string first . [$inst getName]] < 0 || ($x > [lindex $channels 0] && $x < [lindex $channels 2] \
          && $y > [lindex $channels 1] && $y < [lindex $channels 3]))} {
      incr channel_cells
      set channel_farthest [expr {max($channel_farthest, $nearest)}]
      continue
    }
    incr cells
    set nearest_full Inf
    foreach middle $full_middles {
      lassign $middle mx my
      set nearest_full [expr {min($nearest_full, hypot($x - $mx, $y - $my))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set worst [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
    set farthest_full [expr {max($farthest_full, $nearest_full)}]
  }
  set reached [expr {$cells > 0 && $farthest <= $reach && $farthest_full <= $full_reach}]
  result spare_reach $reached [format "greatest distance from a cell to a cluster %.1f um (at most %s), to a full cluster %.1f um (at most %s), over %d cells, farthest %s%s" \
    $farthest $reach $farthest_full $full_reach $cells $worst \
    [expr {$channel_cells ? [format "; %d cells in the channels or of no unit (repeaters, port, clock and hold buffers) left to the nearest cluster, the farthest %.1f um away" $channel_cells $channel_farthest] : ""}]]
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

  # Spare flops stay off the chains and are counted apart.
  set plain {}
  set off_chain {}
  set registers 0
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[spare_cluster $inst] ne ""} {
      lappend spare_flops $inst
      continue
    }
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
  if {[llength $spare_flops]} {
    set chained [lmap inst $spare_flops { expr {[dict exists $on_chain $inst] ? $inst : [continue]} }]
    result spare_flops [expr {![llength $chained]}] \
      [expr {[llength $chained] ? "[llength $chained] spare flops on a chain: [names $chained]" \
        : "[llength $spare_flops] spare flops on no chain, counted apart from the $registers registers above"}]
  }
}
