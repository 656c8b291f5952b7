#!/usr/bin/env tclsh
# ============================================================================
# update_kit.tcl : late kit release beside the installed kit
# ============================================================================
# Every file is written under -out, and the installed kit is only read. The
# script stops with exit 1, and writes nothing, if any entry that the
# release changes is missing from its file.

set root [file dirname [file dirname [file normalize [info script]]]]

set options [dict create \
  -out      [file join $root build kit_update] \
  -platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2] \
  -rules    [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "update_kit: unknown option $name"
    exit 2
  }
  dict set options $name [file normalize $value]
}
set out      [dict get $options -out]
set platform [dict get $options -platform]

# ============================================================================
# Release
# ============================================================================
set scale  1.12
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set banned {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  sg13g2_a21oi_1
  sg13g2_a22oi_1
  sg13g2_a221oi_1
  sg13g2_o21ai_1
}
set origin "Written by kit/update_kit.tcl from the installed kit; do not edit."

# ============================================================================
# Procedures
# ============================================================================
set missing 0
set written [dict create]
set report {}

proc note {text} {
  lappend ::report $text
  puts $text
}

proc missing {text} {
  note "MISSING  $text"
  incr ::missing
}

proc read_text {path} {
  if {![file readable $path]} {
    missing "$path cannot be read"
    return ""
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc raised {value} {
  format %.6G [expr {$value * $::scale}]
}

# The kit's rules name a layer by its number, from Metal1 up.
proc metal_number {name} {
  expr {[lsearch -exact $::metals $name] + 1}
}

# ============================================================================
# Technology LEF
# ============================================================================
proc update_lef {path} {
  set layer ""
  set found [dict create]
  set lines {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\w+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
    if {$layer in $::metals} {
      foreach key {CPERSQDIST EDGECAPACITANCE} pattern {{(CAPACITANCE\s+CPERSQDIST\s+)(\S+)} {(EDGECAPACITANCE\s+)(\S+)}} {
        if {[regexp $pattern $line -> prefix old]} {
          set new [raised $old]
          regsub $pattern $line "\\1$new" line
          dict lappend found "$layer $key" $old
          note [format "lef      %-8s %-16s %-12s -> %s" $layer $key $old $new]
        }
      }
    }
    lappend lines $line
  }
  foreach layer $::metals {
    foreach key {CPERSQDIST EDGECAPACITANCE} {
      set count [expr {[dict exists $found "$layer $key"] ? [llength [dict get $found "$layer $key"]] : 0}]
      if {$count != 1} {
        missing "$path: $layer has $count $key entries, not 1"
      }
    }
  }
  return "# $::origin\n[join $lines \n]"
}

# ============================================================================
# Flow's layer RC (setRC.tcl)
# ============================================================================
# The wire RC of signal and clock nets is the flow's average over the
# routing layers, so it rises with them.
proc update_set_rc {path} {
  set found [dict create]
  set lines {}
  foreach line [split [read_text $path] \n] {
    set key ""
    if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer] && $layer in $::metals} {
      set key $layer
    } elseif {[regexp {^\s*set_wire_rc\s.*(-signal|-clock)\M} $line -> kind]} {
      set key "wire $kind"
    }
    if {$key ne "" && [regexp {(-capacitance\s+)(\S+)} $line -> prefix old]} {
      set new [raised $old]
      regsub {(-capacitance\s+)(\S+)} $line "\\1$new" line
      dict lappend found $key $old
      note [format "setRC    %-25s %-12s -> %s" $key $old $new]
    }
    lappend lines $line
  }
  foreach key [concat $::metals {{wire -signal} {wire -clock}}] {
    set count [expr {[dict exists $found $key] ? [llength [dict get $found $key]] : 0}]
    if {$count != 1} {
      missing "$path: $count -capacitance entries for $key, not 1"
    }
  }
  return "# $::origin\n[join $lines \n]"
}

# ============================================================================
# Extraction rules (OpenRCX)
# ============================================================================
# Each row of a DIST table holds spacing, coupling capacitance, fringe
# capacitance and resistance. Every table of Metal1 to Metal5 is that wire's
# own capacitance beside, over or under another layer, so both capacitance
# columns rise. The RESOVER tables hold resistance alone and stay.
proc update_rules {path {detail 1}} {
  set text [read_text $path]
  if {![regexp -line {^LayerCount\s+(\d+)} $text -> layers] || $layers != 7} {
    missing "$path: no LayerCount 7 line, so the layer numbers are not known"
  }
  set header ""
  set table ""
  set tables [dict create]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^Metal\s+(\d+)\s+(\w+)} $line -> number kind]} {
      set header [list $number $kind [string trim $line]]
    } elseif {[regexp {^DIST\s+count\s+(\d+)\s+width\s+(\S+)} $line -> rows width]} {
      lassign $header number kind title
      set table [dict create number $number kind $kind title $title rows $rows seen 0 changed 0 first ""]
    } elseif {[regexp {^END DIST} $line]} {
      lassign $header number kind title
      if {[dict get $table seen] != [dict get $table rows]} {
        missing "$path: $title holds [dict get $table seen] rows, not [dict get $table rows]"
      }
      if {$kind ne "RESOVER" && $number <= [llength $::metals]} {
        dict lappend tables $number $table
      }
      set table ""
    } elseif {$table ne "" && [string trim $line] ne ""} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        missing "$path: unread row in [dict get $table title]: $line"
      } elseif {[dict get $table kind] ne "RESOVER" && [dict get $table number] <= [llength $::metals]} {
        lassign $fields spacing coupling fringe resistance
        set new_coupling [if {$coupling == 0} {set coupling} {raised $coupling}]
        set new_fringe   [if {$fringe == 0} {set fringe} {raised $fringe}]
        if {$coupling != 0 || $fringe != 0} {
          dict incr table changed
          if {[dict get $table first] eq ""} {
            dict set table first [list $spacing $coupling $fringe $new_coupling $new_fringe]
          }
        }
        set line [join [list $spacing $new_coupling $new_fringe $resistance] " "]
      }
      dict incr table seen
    }
    lappend lines $line
  }

  foreach layer $::metals {
    set number [metal_number $layer]
    set changed 0
    set kinds {}
    foreach table [expr {[dict exists $tables $number] ? [dict get $tables $number] : {}}] {
      incr changed [dict get $table changed]
      if {[dict get $table changed]} {
        lappend kinds [dict get $table kind]
      }
      if {[dict get $table changed] && $detail} {
        lassign [dict get $table first] spacing coupling fringe new_coupling new_fringe
        note [format "rules    %-8s %-24s %2d rows  at %-5s cc %-11s -> %-11s fringe %-11s -> %s" \
          $layer [lrange [dict get $table title] 2 end] [dict get $table changed] $spacing \
          $coupling $new_coupling $fringe $new_fringe]
      }
    }
    foreach kind {OVER UNDER} {
      if {$kind ni $kinds} {
        missing "$path: $layer has no $kind table with capacitance"
      }
    }
    note [format "rules    %-8s %d rows raised in %s" $layer $changed $path]
  }
  return [join $lines \n]
}

# ============================================================================
# Liberty without the banned cells
# ============================================================================
proc update_liberty {path} {
  set removed [dict create]
  set depth 0
  set skipping ""
  set lines {}
  foreach line [split [read_text $path] \n] {
    if {$skipping eq "" && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell] && $cell in $::banned} {
      set skipping $cell
      set depth 0
      set opened 0
      dict incr removed $cell
    }
    if {$skipping ne ""} {
      set bare [regsub -all {"[^"]*"} $line ""]
      incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
      if {[regexp {\{} $bare]} {
        set opened 1
      }
      if {$opened && $depth == 0} {
        set skipping ""
      }
      continue
    }
    lappend lines $line
  }
  if {$skipping ne ""} {
    missing "$path: the group of $skipping does not end"
  }
  foreach cell $::banned {
    set count [expr {[dict exists $removed $cell] ? [dict get $removed $cell] : 0}]
    if {$count != 1} {
      missing "$path: $count cell groups of $cell, not 1"
    }
  }
  set text [join $lines \n]
  foreach cell [regexp -all -inline -line {^\s*cell\s*\(\s*"?\w+"?\s*\)} $text] {
    if {[regexp {dly} $cell]} {
      missing "$path: a delay cell is left: [string trim $cell]"
    }
  }
  note [format "liberty  %-40s %d cells removed" [file tail $path] [dict size $removed]]
  return "/* $::origin */\n$text"
}

# ============================================================================
# Platform copy
# ============================================================================
# Changed files are written into a copy of the platform's folder, and every
# other entry points back to the installed one, so that the flow takes the
# release with PLATFORM_DIR alone.
set copy [file join $out platform [file tail $platform]]
note "kit update: capacitance of [join $metals ,] x $scale, [llength $banned] cells banned"
note "platform $platform"
note "rules    [dict get $options -rules]"

dict set written [file join lef sg13g2_tech.lef] [update_lef [file join $platform lef sg13g2_tech.lef]]
dict set written setRC.tcl [update_set_rc [file join $platform setRC.tcl]]
dict set written IHP_rcx_patterns.rules [update_rules [file join $platform IHP_rcx_patterns.rules]]
set libraries [lsort [glob -nocomplain -directory [file join $platform lib] sg13g2_stdcell_*.lib]]
if {![llength $libraries]} {
  missing "[file join $platform lib]: no standard-cell Liberty"
}
foreach library $libraries {
  dict set written [file join lib [file tail $library]] [update_liberty $library]
}

# Sign-off extracts with the kit's own copy of the rules, which it finds by
# this file name and widens to its slow and fast corners.
set signoff_rules [update_rules [dict get $options -rules] 0]

if {$missing} {
  puts stderr "update_kit: $missing expected entries not found; nothing written"
  exit 1
}

# ============================================================================
# Output
# ============================================================================
proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach entry {platform openrcx banned_cells.txt changes.txt} {
  file delete -force [file join $out $entry]
}
file mkdir $copy
foreach entry [glob -directory $platform -tails *] {
  set folder [file join $platform $entry]
  set changed [dict filter $written key "$entry/*"]
  if {[dict exists $written $entry]} {
    write_text [file join $copy $entry] [dict get $written $entry]
  } elseif {[file type $folder] eq "link"} {
    exec ln -s [file readlink $folder] [file join $copy $entry]
  } elseif {[file isdirectory $folder] && [dict size $changed]} {
    file mkdir [file join $copy $entry]
    foreach name [glob -directory $folder -tails *] {
      set inner [file join $entry $name]
      if {[dict exists $written $inner]} {
        write_text [file join $copy $inner] [dict get $written $inner]
      } else {
        exec ln -s [file join $folder $name] [file join $copy $inner]
      }
    }
  } else {
    exec ln -s $folder [file join $copy $entry]
  }
}

write_text [file join $out openrcx IHP_rcx_patterns.rules] $signoff_rules
write_text [file join $out banned_cells.txt] "[join $banned \n]\n"
note "written  $out"
write_text [file join $out changes.txt] "[join $report \n]\n"
