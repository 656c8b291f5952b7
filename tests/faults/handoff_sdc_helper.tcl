#!/usr/bin/env tclsh
# ============================================================================
# handoff_sdc_helper.tcl : hand-off SDC that still calls the helper
# ============================================================================
# Deliberate test bug: the port budget of result_ready is set again from
# sign-off's helper, as the source constraints set it.

set sdc [lindex $argv 0]
set channel [open $sdc a]
puts $channel "source /opt/signoff/sdc.tcl"
puts $channel "set outside \[at_mean_arrival clk_core\]"
puts $channel "set_input_delay {*}\$outside -max 4.2 \[get_ports result_ready\]"
close $channel
