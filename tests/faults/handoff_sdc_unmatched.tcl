#!/usr/bin/env tclsh
# ============================================================================
# handoff_sdc_unmatched.tcl : hand-off SDC naming a missing register
# ============================================================================
# Deliberate test bug: an exception names a register that the routed
# netlist does not hold.

set sdc [lindex $argv 0]
set channel [open $sdc a]
puts $channel "set_false_path -hold -from \[get_cells {u_front_end.removed_register}\]"
close $channel
