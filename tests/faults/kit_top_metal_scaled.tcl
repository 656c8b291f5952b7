#!/usr/bin/env tclsh
# ============================================================================
# kit_top_metal_scaled.tcl : TopMetal1 capacitance raised with the others
# ============================================================================
# Deliberate test bug: the first TopMetal1 (Metal 6) table of the sign-off
# extraction rules is scaled by 1.12 as well.

set rules [file join [lindex $argv 0] openrcx IHP_rcx_patterns.rules]
set channel [open $rules r]
set lines [split [read $channel] \n]
close $channel

set inside 0
set done 0
set output {}
foreach line $lines {
  if {!$done && [regexp {^Metal\s+6\s+OVER\s+\d} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^END DIST} $line]} {
    set inside 0
    set done 1
  } elseif {$inside && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line spacing coupling fringe resistance
    set line [join [list $spacing [expr {$coupling * 1.12}] [expr {$fringe * 1.12}] $resistance] " "]
  }
  lappend output $line
}
if {!$done} {
  puts stderr "kit_top_metal_scaled: no Metal 6 OVER table in $rules"
  exit 1
}

set channel [open $rules w]
puts -nonewline $channel [join $output \n]
close $channel
