# ============================================================================
# placed_input_delay.tcl : stage constraints without input delays
# ============================================================================

set channel [open $::env(CHECK_SDC) r]
set lines [split [read $channel] \n]
close $channel

set channel [open $::env(CHECK_SDC) w]
foreach line $lines {
  if {![string match *set_input_delay* $line]} {
    puts $channel $line
  }
}
close $channel
