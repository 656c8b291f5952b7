#!/usr/bin/env tclsh
# ============================================================================
# handoff_sdc_uncertainty.tcl : hand-off SDC without its setup uncertainty
# ============================================================================
# Deliberate test bug: the setup uncertainty of the core clock is lost in
# the copy, as a writer that drops a command would lose it.

set sdc [lindex $argv 0]
set channel [open $sdc r]
set lines [split [read -nonewline $channel] \n]
close $channel

set kept [lsearch -all -inline -not -glob $lines "set_clock_uncertainty -setup *"]
if {[llength $kept] == [llength $lines]} {
  puts stderr "handoff_sdc_uncertainty: no setup uncertainty in $sdc"
  exit 1
}

set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
