# ============================================================================
# handoff_views.tcl : timing view and abstract of a routed level
# ============================================================================
# One corner a session, since with several corners loaded every view would
# take the slow corner's clock-to-output. Settings come from the
# environment (HANDOFF_*).

foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIB HANDOFF_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR handoff_views: $name is not set"
    exit 1
  }
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The constraints carry no driving cell, which the model would count into
# every arc. The scan enable is left free, so that the view holds the shift
# paths beside the functional ones.
read_sdc $::env(HANDOFF_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The model takes the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_NAME) $::env(HANDOFF_LIB)

if {![info exists ::env(HANDOFF_LEF)] || $::env(HANDOFF_LEF) eq ""} {
  exit 0
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ============================================================================
# Keep-out in the abstract
# ============================================================================
# The abstract covers every occupied layer over the whole block, the
# north-east keep-out too. Each routing obstruction that lets only supply
# wires through is cut out of the abstract's obstructions again, so that the
# chip can route its own wires there. A supply wire inside it would then be
# hidden, so the cut stops with an error where one lies there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set holes [dict create]
foreach obstruction [$block getObstructions] {
  if {![$obstruction isExceptPGNetsObstruction]} continue
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {![dict exists $holes $layer]} continue
      set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      foreach hole [dict get $holes $layer] {
        if {[overlaps $shape $hole]} {
          puts "ERROR handoff_views: supply wire of [$net getName] on $layer inside the keep-out"
          exit 1
        }
      }
    }
  }
}

# Rectangle less a hole: the strips below and above it and the pieces
# beside it
proc cut {rect hole} {
  if {![overlaps $rect $hole]} {
    return [list $rect]
  }
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set hx1 [expr {max($hx1, $x1)}]
  set hy1 [expr {max($hy1, $y1)}]
  set hx2 [expr {min($hx2, $x2)}]
  set hy2 [expr {min($hy2, $y2)}]
  set pieces {}
  foreach piece [list [list $x1 $y1 $x2 $hy1] [list $x1 $hy2 $x2 $y2] \
                      [list $x1 $hy1 $hx1 $hy2] [list $hx2 $hy1 $x2 $hy2]] {
    lassign $piece px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      lappend pieces $piece
    }
  }
  return $pieces
}

set channel [open $::env(HANDOFF_LEF) r]
set lines [split [read -nonewline $channel] \n]
close $channel

set output {}
set inside 0
set layer ""
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set inside 0
  }
  if {$inside} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  }
  if {$inside && [dict exists $holes $layer]
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $micron)}}]]
    foreach hole [dict get $holes $layer] {
      set pieces [concat {*}[lmap piece $pieces {cut $piece $hole}]]
    }
    foreach piece $pieces {
      lappend output "${indent}RECT [join [lmap value $piece {format %.3f [expr {double($value) / $micron}]}] { }] ;"
    }
    incr cuts
    continue
  }
  lappend output $line
}

set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $output \n]
close $channel
puts "handoff_views: keep-out cut from $cuts obstructions on [join [dict keys $holes] {, }]"
