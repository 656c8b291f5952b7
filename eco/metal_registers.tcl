#!/usr/bin/env tclsh
# ============================================================================
# metal_registers.tcl : registers that the revision changes
# ============================================================================
# Reads the report of the comparison between the base netlist and the
# revision's reference, names every register whose next state differs,
# and holds the list to what the revision may change.

package require json
source [file join [file dirname [file normalize [info script]]] .. scripts layout_checks.tcl]

# Bit 16 carries the first path length and bit 0 the second, in every
# result entry and in the port register. Revision B names its own registers
# with -allowed, -expected and -label.
set options [dict create -report "" -reference "" -out "" \
  -allowed {^u_result_output\.(g_entry\[\d+\]\.result|result_data)\[(0|16)\]\$} \
  -expected {u_result_output\.(?:g_entry\[\d+\]\.result|result_data)\[(?:0|16)\]\$\S+} \
  -label "bits 0 and 16 of the results"]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    result inputs 0 "unknown option $name"
    finish registers
  }
  dict set options $name $value
}
require_files [list [dict get $options -report] [dict get $options -reference]]

set channel [open [dict get $options -report] r]
set report [json::json2dict [read $channel]]
close $channel

# ============================================================================
# Comparison
# ============================================================================
# Only a finished comparison that found differences, all of them listed
# and none left undecided, names the changed registers.
set verdict [dict get $report verdict]
set diagnosis [dict get $report diagnosis]
set failing [dict get $diagnosis failing]
result verdict [expr {$verdict eq "NOT-EQUIVALENT"}] "$verdict, [dict get $diagnosis failing_found] points differ"
result listed [expr {[llength $failing] == [dict get $diagnosis failing_found]}] \
  "[llength $failing] of [dict get $diagnosis failing_found] differing points listed"
result undecided [expr {[dict get $diagnosis undecided] == 0}] "[dict get $diagnosis undecided] points undecided"

set changed {}
foreach point $failing {
  set golden [dict get $point golden]
  set register [regsub {:[a-z_]+$} $golden ""]
  if {$golden ne [dict get $point candidate] || $register eq $golden} {
    result points 0 "$golden is not one register's next state in both netlists"
    continue
  }
  lappend changed $register
}
set changed [lsort -unique $changed]

# ============================================================================
# Registers that the revision may change
# ============================================================================
set pattern [dict get $options -allowed]
set label [dict get $options -label]
set channel [open [dict get $options -reference] r]
set expected [lsort -unique [regexp -all -inline [dict get $options -expected] [read $channel]]]
close $channel

set outside [lmap register $changed { expr {[regexp $pattern $register] ? [continue] : $register} }]
set missing [lmap register $expected { expr {$register in $changed ? [continue] : $register} }]
result revised_bits [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside $label: [join $outside {, }]" : "every changed register is one of $label"}]
result every_entry [expr {[llength $expected] > 0 && [llength $missing] == 0}] \
  [expr {[llength $missing] ? "unchanged: [join $missing {, }]" : "all [llength $expected] registers of $label differ"}]

if {[dict get $options -out] ne ""} {
  set channel [open [dict get $options -out] w]
  puts $channel [join $changed \n]
  close $channel
}
foreach register $changed {
  puts "changed $register"
}
finish registers
