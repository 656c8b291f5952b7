# ============================================================================
# placed_flow_warning.tcl : flow log with the timer's warning for a missing port
# ============================================================================

# The warning is the timer's own, for a constraint on a port that the
# placed netlist lacks, added to a copy of the floorplan log.
source [file join [file dirname [info script]] fault_layout.tcl]
open_db

sta::redirect_string_begin
catch {set_input_delay 1.0 [get_ports bus_spare]}
set warning [sta::redirect_string_end]

set channel [open $::env(CHECK_LOGS) a]
puts -nonewline $channel $warning
close $channel
