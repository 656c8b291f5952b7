# ============================================================================
# placed_unmatched_port.tcl : mode constraint on a port that does not exist
# ============================================================================

set channel [open $::env(CHECK_MODE_SDCS) a]
puts $channel {set_false_path -from [get_ports bus_spare]}
close $channel
