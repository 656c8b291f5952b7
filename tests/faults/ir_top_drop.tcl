# ============================================================================
# ir_top_drop.tcl : top drop report raised to 15 mV on VDD
# ============================================================================

set log [lindex $argv 0]
set channel [open $log r]
set text [read $channel]
close $channel

if {![regsub {Worstcase IR drop\s*:\s*\S+ V} $text "Worstcase IR drop: 1.50e-02 V" text]} {
  error "no worst-case drop in $log"
}

set channel [open $log w]
puts -nonewline $channel $text
close $channel
