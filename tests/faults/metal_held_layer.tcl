#!/usr/bin/env tclsh
# ============================================================================
# metal_held_layer.tcl : Metal5 on the clamp's inner bit-0 net
# ============================================================================
# The net is found as the edit finds it: the output of the gate that
# register final_first[0] feeds, other than a scan data pin. A Metal5
# segment is added at the first point of its wiring.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

# Net statements of the NETS section
set start [string first "\nNETS " $text]
set statements [regexp -all -inline -indices -start $start {\n\s*- [^;]*;} $text]

proc statement_with {text statements pattern} {
  foreach range $statements {
    set statement [string range $text {*}$range]
    if {[regexp -- $pattern $statement]} {
      return $range
    }
  }
  error "no net joins $pattern"
}

set register [statement_with $text $statements {\( u_bicubic_interpolator\.final_first\\\[0\\\]\S* Q \)}]
if {![regexp {\( (\S+) [AB] \)} [string range $text {*}$register] -> gate]} {
  error "final_first\[0\] feeds no gate"
}
set inner [statement_with $text $statements "\\( [string map {. \\. \[ \\\[ \] \\\] \$ \\\$ \\ \\\\} $gate] Y \\)"]
set statement [string range $text {*}$inner]
if {![regexp {ROUTED \S+ \( (\d+) (\d+) } $statement -> x y]} {
  error "the inner net of bit 0 has no routed wire"
}
set changed [regsub {\s*;$} $statement "\n      NEW Metal5 ( $x $y ) ( [expr {$x + 4000}] * ) ;"]
set text [string replace $text {*}$inner $changed]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "Metal5 added to the net of $gate Y in $path"
