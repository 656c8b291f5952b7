#!/usr/bin/env tclsh
# ============================================================================
# eco_identity.tcl : ECO layout against its frozen layout
# ============================================================================
# Both DEF files are read as text, so that no LEF of either level is needed.

source [file join [file dirname [file normalize [info script]]] layout_checks.tcl]

set options [dict create -level "" -frozen "" -eco "" -banned ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    result inputs 0 "unknown option $name"
    finish inputs
  }
  dict set options $name $value
}

# Macros of each level: the SRAMs of the partition, the partitions of the top
set macro_pattern [dict create partition {RM_IHPSG13_*} top {dfe_partition}]
set macro_count   [dict create partition 5 top 4]
set level [dict get $options -level]
if {![dict exists $macro_pattern $level]} {
  result inputs 0 "level '$level' is neither partition nor top"
  finish inputs
}
require_files [list [dict get $options -frozen] [dict get $options -eco] [dict get $options -banned]]

# ============================================================================
# DEF reading
# ============================================================================
# Die, rows, macros, masters of all components and the pins' shapes and
# places. A pin's statement runs over several lines up to its semicolon.
proc read_def_layout {path pattern} {
  set layout [dict create units 0 die {} rows {} macros {} masters {} pins {}]
  set masters [dict create]
  set channel [open $path r]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        dict set layout units $units
      } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
        dict set layout die [regexp -all -inline {[-\d]+} $points]
      } elseif {[regexp {^ROW (.*);} $line -> row]} {
        dict lappend layout rows [join $row " "]
      } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
        set statement ""
      } elseif {[regexp {^(SPECIALNETS|NETS) } $line]} {
        break
      }
      continue
    }
    if {[regexp "^END $section" $line]} {
      set section ""
      continue
    }
    append statement " " [string trim $line]
    if {[string index $statement end] ne ";"} {
      continue
    }
    if {$section eq "COMPONENTS"} {
      if {[regexp {^ - (\S+) (\S+)} $statement -> name master]} {
        dict incr masters $master
        if {[string match $pattern $master]
            && [regexp {\+ (PLACED|FIXED) \( ([-\d]+) ([-\d]+) \) (\S+)} $statement -> status x y orient]} {
          dict set layout macros $name [list $master $x $y $orient]
        } elseif {[string match $pattern $master]} {
          dict set layout macros $name [list $master unplaced]
        }
      }
    } elseif {[regexp {^ - (\S+) } $statement -> name]} {
      set shapes [regexp -all -inline {\+ (?:LAYER|POLYGON) \S+(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?(?: \( [-\d]+ [-\d]+ \))+} $statement]
      set places [regexp -all -inline {\+ (?:PLACED|FIXED|COVER) \( [-\d]+ [-\d]+ \) \S+} $statement]
      dict set layout pins $name [list $shapes $places]
    }
    set statement ""
  }
  close $channel
  dict set layout masters $masters
  return $layout
}

proc microns_of {values units} {
  lmap value $values { format %.3f [expr {$value / double($units)}] }
}

set pattern [dict get $macro_pattern $level]
set frozen [read_def_layout [dict get $options -frozen] $pattern]
set eco    [read_def_layout [dict get $options -eco] $pattern]
set units  [dict get $frozen units]
result inputs [expr {$units > 0 && [dict get $eco units] == $units}] \
  "[file tail [dict get $options -frozen]] and [file tail [dict get $options -eco]], $units units a micron"

# ============================================================================
# Outline
# ============================================================================
set die [dict get $frozen die]
result die [expr {[llength $die] >= 4 && $die eq [dict get $eco die]}] \
  [format "frozen (%s), ECO (%s) um" [join [microns_of $die $units] " "] [join [microns_of [dict get $eco die] $units] " "]]

# The core is the rows' extent, so every row must keep its site, origin,
# orientation and repeat.
set rows [dict get $frozen rows]
set changed_rows 0
foreach row $rows other [dict get $eco rows] {
  if {$row ne $other} {
    incr changed_rows
  }
}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach row $rows {
  lassign $row name site x y orient do count by lines step step_x
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
  set x1 [expr {max($x1, $x + $count * $step_x)}]
  set y1 [expr {max($y1, $y)}]
}
result core [expr {[llength $rows] > 0 && !$changed_rows}] \
  [format "%d frozen and %d ECO rows, %d differ; rows from (%s) to x %s, last row at y %s um" \
    [llength $rows] [llength [dict get $eco rows]] $changed_rows [join [microns_of [list $x0 $y0] $units] " "] \
    [microns_of $x1 $units] [microns_of $y1 $units]]

# ============================================================================
# Pins
# ============================================================================
set frozen_pins [dict get $frozen pins]
set eco_pins    [dict get $eco pins]
set differ {}
dict for {name pin} $frozen_pins {
  if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $pin || ![llength [lindex $pin 0]]} {
    lappend differ $name
  }
}
dict for {name pin} $eco_pins {
  if {![dict exists $frozen_pins $name]} {
    lappend differ "$name (added)"
  }
}
set shown [lrange $differ 0 3]
if {[llength $differ] > 4} {
  lappend shown "and [expr {[llength $differ] - 4}] more"
}
if {[llength $differ]} {
  set first [lindex $differ 0]
  set detail ": [join $shown {, }]; $first frozen [lindex [dict get $frozen_pins $first] 1],\
    ECO [expr {[dict exists $eco_pins $first] ? [lindex [dict get $eco_pins $first] 1] : {missing}}]"
} else {
  set detail ""
}
result pins [expr {[dict size $frozen_pins] > 0 && ![llength $differ]}] \
  "[llength $differ] of [dict size $frozen_pins] pins differ in layer, shape, location or orientation$detail"

# ============================================================================
# Macros
# ============================================================================
set frozen_macros [dict get $frozen macros]
set eco_macros    [dict get $eco macros]
set expected [dict get $macro_count $level]
result macro_count [expr {[dict size $frozen_macros] == $expected && [dict size $eco_macros] == $expected}] \
  "[dict size $frozen_macros] frozen and [dict size $eco_macros] ECO instances of $pattern (expected $expected)"

dict for {name macro} $frozen_macros {
  lassign $macro master x y orient
  set place [format "%s at (%s) %s" $master [join [microns_of [list $x $y] $units] " "] $orient]
  if {![dict exists $eco_macros $name]} {
    result macro 0 "$name: $place, missing from the ECO"
  } elseif {[dict get $eco_macros $name] ne $macro} {
    lassign [dict get $eco_macros $name] eco_master eco_x eco_y eco_orient
    result macro 0 [format "%s: %s, ECO %s at (%s) %s" $name $place $eco_master \
      [join [microns_of [list $eco_x $eco_y] $units] " "] $eco_orient]
  } else {
    result macro 1 "$name: $place"
  }
}
dict for {name macro} $eco_macros {
  if {![dict exists $frozen_macros $name]} {
    result macro 0 "$name: [lindex $macro 0] added in the ECO"
  }
}

# ============================================================================
# Banned cells
# ============================================================================
set channel [open [dict get $options -banned] r]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel

set counts [dict create frozen 0 eco 0]
foreach side {frozen eco} {
  dict for {master count} [dict get [set $side] masters] {
    if {$master in $banned} {
      dict incr counts $side $count
    }
  }
}
result banned [expr {[llength $banned] > 0 && [dict get $counts eco] == 0}] \
  "[dict get $counts eco] instances of the [llength $banned] banned cells in the ECO ([dict get $counts frozen] frozen)"

finish "ECO identity of the $level"
