# ============================================================================
# eco_sram_moved.tcl : one SRAM of the ECO layout moved a site east
# ============================================================================
# Edits the DEF text: the first SRAM component moves by 0.48 um in x.

set def [lindex $argv 0]
set channel [open $def r]
set text [read $channel]
close $channel

set pattern {(\n\s*- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))}
if {![regexp -indices $pattern $text -> head x tail]} {
  puts stderr "eco_sram_moved: no placed SRAM in $def"
  exit 1
}
lassign $x start end
set moved [expr {[string range $text $start $end] + 480}]
set text [string replace $text $start $end $moved]

set channel [open $def w]
puts -nonewline $channel $text
close $channel
