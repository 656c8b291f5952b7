#!/usr/bin/env tclsh
# ============================================================================
# check_kit.tcl : updated kit against the installed one
# ============================================================================
# Every file of the update is compared with the installed file of the same
# name. A line may differ only where the release changes it, and then only
# by the release's factor, so a missed, doubled or extra edit fails.

set root [file dirname [file dirname [file normalize [info script]]]]

set options [dict create \
  -update   [file join $root build kit_update] \
  -platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2] \
  -rules    [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "check_kit: unknown option $name"
    exit 2
  }
  dict set options $name [file normalize $value]
}
set update   [dict get $options -update]
set platform [dict get $options -platform]
set copy     [file join $update platform [file tail $platform]]

# ============================================================================
# Release
# ============================================================================
set factor    1.12
set tolerance 1e-5
set metals    {Metal1 Metal2 Metal3 Metal4 Metal5}
set banned {
  sg13g2_a21oi_1
  sg13g2_a221oi_1
  sg13g2_a22oi_1
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  sg13g2_o21ai_1
}

set failures 0

proc verdict {item problems detail} {
  if {[llength $problems]} {
    puts [format "FAIL  %-28s %s" $item [lindex $problems 0]]
    foreach problem [lrange $problems 1 4] {
      puts [format "      %-28s %s" "" $problem]
    }
    if {[llength $problems] > 5} {
      puts [format "      %-28s and %d more" "" [expr {[llength $problems] - 5}]]
    }
    incr ::failures
  } else {
    puts [format "PASS  %-28s %s" $item $detail]
  }
}

proc lines_of {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  split $text \n
}

# The update's files open with one line that names their generator.
proc updated_lines {path} {
  set lines [lines_of $path]
  if {![string match "*Written by kit/update_kit.tcl*" [lindex $lines 0]]} {
    return -code error "$path does not open with its generator's line"
  }
  lrange $lines 1 end
}

proc scaled {old new} {
  if {![string is double -strict $old] || ![string is double -strict $new]} {
    return 0
  }
  if {$old == 0} {
    return [expr {$new == 0}]
  }
  expr {abs($new / ($old * $::factor) - 1.0) <= $::tolerance}
}

# Count of non-zero values scaled, or -1 where the lines differ otherwise
proc only_scaled {old new fields} {
  set old_words [regexp -all -inline {\S+} $old]
  set new_words [regexp -all -inline {\S+} $new]
  if {[llength $old_words] != [llength $new_words]} {
    return -1
  }
  set count 0
  foreach old_word $old_words new_word $new_words index [lsearch -all $old_words *] {
    if {$index in $fields} {
      if {![scaled $old_word $new_word]} {
        return -1
      }
      if {$old_word != 0} {
        incr count
      }
    } elseif {$old_word ne $new_word} {
      return -1
    }
  }
  return $count
}

# Both files line by line. The procedure changes_proc names the fields of a
# line that the release scales, and counts the values expected to change.
proc compare {item installed updated changes_proc {header 1}} {
  set problems {}
  set scaled_values 0
  if {[catch {
    set old_lines [lines_of $installed]
    set new_lines [expr {$header ? [updated_lines $updated] : [lines_of $updated]}]
  } error]} {
    verdict $item [list $error] ""
    return
  }
  if {[llength $old_lines] != [llength $new_lines]} {
    lappend problems "[llength $new_lines] lines against [llength $old_lines] in [file tail $installed]"
  }
  set context [dict create]
  foreach old $old_lines new $new_lines number [lsearch -all $old_lines *] {
    set fields [$changes_proc context $old]
    if {[llength $fields]} {
      set count [only_scaled $old $new $fields]
      if {$count >= 0} {
        incr scaled_values $count
      } else {
        lappend problems "line [expr {$number + 1}] not scaled by $::factor alone: '[string trim $new]' from '[string trim $old]'"
      }
    } elseif {$old ne $new} {
      lappend problems "line [expr {$number + 1}] changed: '[string trim $new]' from '[string trim $old]'"
    }
  }
  set expected [dict exists $context expected]
  if {$expected && [dict get $context expected] != $scaled_values} {
    lappend problems "$scaled_values values scaled, [dict get $context expected] expected"
  }
  verdict $item $problems "$scaled_values values scaled by $::factor, every other line unchanged"
}

# ============================================================================
# Technology LEF
# ============================================================================
# CPERSQDIST and EDGECAPACITANCE of Metal1 to Metal5, ten values
proc lef_changes {context_name line} {
  upvar $context_name context
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> layer]} {
    dict set context layer $layer
  } elseif {[regexp {^\s*END\s+(\w+)\s*$} $line]} {
    dict set context layer ""
  }
  dict set context expected 10
  set layer [expr {[dict exists $context layer] ? [dict get $context layer] : ""}]
  if {$layer ni $::metals} {
    return {}
  }
  if {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s} $line]} {
    return {2}
  }
  if {[regexp {^\s*EDGECAPACITANCE\s} $line]} {
    return {1}
  }
  return {}
}

# ============================================================================
# Extraction rules
# ============================================================================
# Coupling and fringe columns of every DIST table of Metal 1 to 5 but the
# resistance tables. The OpenRCX reader takes no comment, so these files
# carry no generator's line.
proc rules_changes {context_name line} {
  upvar $context_name context
  if {![dict exists $context expected]} {
    dict set context expected 0
    dict set context table ""
  }
  if {[regexp {^Metal\s+(\d+)\s+(\w+)} $line -> number kind]} {
    dict set context table [expr {$number <= [llength $::metals] && $kind ne "RESOVER" ? "capacitance" : "other"}]
    return {}
  }
  if {[regexp {^(DIST|END DIST)} $line]} {
    return {}
  }
  set words [regexp -all -inline {\S+} $line]
  if {[dict get $context table] ne "capacitance" || [llength $words] != 4} {
    return {}
  }
  foreach value [lrange $words 1 2] {
    if {$value != 0} {
      dict incr context expected
    }
  }
  return {1 2}
}

# ============================================================================
# Layer RC of the flow
# ============================================================================
# -capacitance of set_layer_rc on Metal1 to Metal5 and of set_wire_rc for
# signal and clock nets, whose values average the routing layers
proc set_rc_changes {context_name line} {
  upvar $context_name context
  dict set context expected 7
  set words [regexp -all -inline {\S+} $line]
  set index [lsearch -exact $words -capacitance]
  if {$index < 0} {
    return {}
  }
  if {[lindex $words 0] eq "set_layer_rc" && [lindex $words [expr {[lsearch -exact $words -layer] + 1}]] in $::metals} {
    return [expr {$index + 1}]
  }
  if {[lindex $words 0] eq "set_wire_rc" && ("-signal" in $words || "-clock" in $words)} {
    return [expr {$index + 1}]
  }
  return {}
}

# ============================================================================
# Liberty
# ============================================================================
# Cell groups by name, and the text outside them
proc liberty_cells {lines} {
  set cells [dict create]
  set outside {}
  set cell ""
  set depth 0
  foreach line $lines {
    if {$cell eq "" && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set depth 0
      set opened 0
    }
    if {$cell eq ""} {
      lappend outside $line
      continue
    }
    dict append cells $cell "$line\n"
    set bare [regsub -all {"[^"]*"} $line ""]
    incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
    if {[regexp {\{} $bare]} {
      set opened 1
    }
    if {$opened && $depth == 0} {
      set cell ""
    }
  }
  list $cells $outside
}

proc liberty_compare {item installed updated} {
  set problems {}
  if {[catch {
    lassign [liberty_cells [lines_of $installed]] old_cells old_outside
    lassign [liberty_cells [updated_lines $updated]] new_cells new_outside
  } error]} {
    verdict $item [list $error] ""
    return
  }
  foreach cell $::banned {
    if {![dict exists $old_cells $cell]} {
      lappend problems "$cell is not in the installed [file tail $installed]"
    }
    if {[dict exists $new_cells $cell]} {
      lappend problems "banned $cell is still defined"
    }
  }
  foreach line [split [join [dict values $new_cells] ""] \n] {
    foreach cell $::banned {
      if {[regexp "\\m$cell\\M" $line]} {
        lappend problems "banned $cell is named: '[string trim $line]'"
      }
    }
  }
  set kept 0
  dict for {cell text} $old_cells {
    if {$cell in $::banned} {
      continue
    }
    if {![dict exists $new_cells $cell]} {
      lappend problems "$cell is missing"
    } elseif {[dict get $new_cells $cell] ne $text} {
      lappend problems "$cell differs"
    } else {
      incr kept
    }
  }
  dict for {cell text} $new_cells {
    if {![dict exists $old_cells $cell]} {
      lappend problems "$cell is not in the installed kit"
    }
  }
  if {$old_outside ne $new_outside} {
    lappend problems "the library's own attributes differ"
  }
  verdict $item $problems "[llength $::banned] banned cells removed, $kept cells unchanged"
}

# ============================================================================
# Checks
# ============================================================================
puts "kit check: $update against $platform"

compare lef [file join $platform lef sg13g2_tech.lef] [file join $copy lef sg13g2_tech.lef] lef_changes
compare rules_platform [file join $platform IHP_rcx_patterns.rules] [file join $copy IHP_rcx_patterns.rules] rules_changes 0
compare rules_signoff [dict get $options -rules] [file join $update openrcx IHP_rcx_patterns.rules] rules_changes 0
compare set_rc [file join $platform setRC.tcl] [file join $copy setRC.tcl] set_rc_changes

set libraries [lsort [glob -nocomplain -directory [file join $platform lib] sg13g2_stdcell_*.lib]]
if {![llength $libraries]} {
  verdict liberty [list "no standard-cell Liberty in [file join $platform lib]"] ""
}
foreach library $libraries {
  set corner [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail $library] {\1}]
  liberty_compare liberty_$corner $library [file join $copy lib [file tail $library]]
}

proc same_content {first second} {
  if {![file isfile $first] || ![file isfile $second]} {
    return 0
  }
  set channel [open $first rb]
  set one [read $channel]
  close $channel
  set channel [open $second rb]
  set two [read $channel]
  close $channel
  return [expr {$one eq $two}]
}

# Every other entry of the copy points at the installed file of its name.
set written [list IHP_rcx_patterns.rules setRC.tcl lef/sg13g2_tech.lef]
foreach library $libraries {
  lappend written lib/[file tail $library]
}
set problems {}
set linked 0
foreach folder {. lef lib} {
  foreach entry [lsort [glob -nocomplain -directory [file join $platform $folder] -tails *]] {
    set name [string trimleft [file join $folder $entry] ./]
    if {[regexp {^(lef|lib)$} $name] || $name in $written} {
      continue
    }
    set path [file join $copy $name]
    if {[file type [file join $platform $name]] eq "link"} {
      # A link inside the platform may arrive as a copy of its target, or as
      # a link to another path of it, where the update was copied.
      set target [file readlink [file join $platform $name]]
      if {![catch {file readlink $path} own] && $own eq $target} {
        incr linked
      } elseif {[same_content $path [file join [file dirname $path] $target]]} {
        incr linked
      } else {
        lappend problems "$name does not link to $target"
      }
    } elseif {[catch {file readlink $path} target] || [file normalize $target] ne [file normalize [file join $platform $name]]} {
      lappend problems "$name is not a link to the installed kit"
    } else {
      incr linked
    }
  }
}
foreach name $written {
  if {[file type [file join $copy $name]] ne "file"} {
    lappend problems "$name is not a written file"
  }
}
verdict links $problems "$linked entries link to the installed kit"

set problems {}
if {[catch {lines_of [file join $update banned_cells.txt]} lines]} {
  lappend problems $lines
} elseif {[lsort [regexp -all -inline {\S+} [join $lines]]] ne [lsort $banned]} {
  lappend problems "banned_cells.txt lists [regexp -all -inline {\S+} [join $lines]]"
}
verdict banned_list $problems "[llength $banned] cells"

if {$failures} {
  puts "kit check: $failures items failed"
  exit 1
}
puts "kit check: every item passed"
