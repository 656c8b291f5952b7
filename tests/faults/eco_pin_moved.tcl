# ============================================================================
# eco_pin_moved.tcl : one signal pin of the ECO layout moved a track
# ============================================================================
# Edits the DEF text: pin bus_data[0] moves by 0.42 um in y.

set def [lindex $argv 0]
set channel [open $def r]
set text [read $channel]
close $channel

set pin [string first "\n    - bus_data\[0\] + NET" $text [string first "\nPINS " $text]]
if {$pin < 0 || ![regexp -indices -start $pin {\+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)} $text -> y]} {
  puts stderr "eco_pin_moved: no placed pin bus_data\[0\] in $def"
  exit 1
}
lassign $y start end
set moved [expr {[string range $text $start $end] + 420}]
set text [string replace $text $start $end $moved]

set channel [open $def w]
puts -nonewline $channel $text
close $channel
