# ============================================================================
# top_keepout_wire.tcl : one signal wire routed through the keep-out
# ============================================================================
# Edits the DEF text: a Metal3 segment is added to the first routed signal
# net, across the middle of the north-east keep-out.

set def [lindex $argv 0]
set channel [open $def r]
set text [read $channel]
close $channel

regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1
set y [expr {$y1 - ($y1 - $y0) / 8}]
set west [expr {$x1 - 3 * ($x1 - $x0) / 20}]
set east [expr {$x1 - ($x1 - $x0) / 20}]

set nets [string first "\nNETS " $text]
set routed [string first "+ ROUTED " $text $nets]
set line_end [string first "\n" $text $routed]
if {$nets < 0 || $routed < 0} {
  error "no routed signal net in $def"
}
set segment "\n      NEW Metal3 ( $west $y ) ( $east $y )"
set text "[string range $text 0 [expr {$line_end - 1}]]$segment[string range $text $line_end end]"

set channel [open $def w]
puts -nonewline $channel $text
close $channel
