# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints read alone in OpenSTA
# ============================================================================
# Run by sta. A hand-off SDC must neither source a file nor name sign-off's
# helpers, and must read on the level's netlist and Liberty without a
# warning. Settings come from the environment (CHECK_*).

set failures 0

proc result {name passed text} {
  puts [format "%s  %-11s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "sdc check of [file tail $::env(CHECK_SDC)]: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {CHECK_SDC CHECK_NETLIST CHECK_DESIGN CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result inputs 0 "$name is not set"
    finish
  }
}
set missing {}
foreach path [list $::env(CHECK_SDC) $::env(CHECK_NETLIST) {*}$::env(CHECK_LIBS)] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result inputs 0 "cannot read [join $missing {, }]"
  finish
}
set sdc $::env(CHECK_SDC)
set name [file tail $sdc]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel

set named {}
set number 0
foreach line $lines {
  incr number
  set code [string trim [lindex [split $line "#"] 0]]
  if {[regexp {(^|[\s\[;])source\s} $code] || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival} $code]} {
    lappend named "line $number: [string range $code 0 79]"
  }
}
result helper [expr {![llength $named]}] \
  [expr {[llength $named] ? "$name [join [lrange $named 0 4] {; }]" : "$name sources no file and calls no helper"}]

# ----------------------------------------------------------------------------
# Netlist and Liberty
# ----------------------------------------------------------------------------
# The body of with_output_to_variable runs inside a procedure that catches
# its errors, so it keeps its status in global variables.
with_output_to_variable text {
  set ::status [catch {
    foreach library $::env(CHECK_LIBS) {
      read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
  } ::error]
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
if {$status || [llength $warnings]} {
  result link 0 "[file tail $::env(CHECK_NETLIST)]: [expr {$status ? $error : [lindex $warnings 0]}] ([llength $warnings] warnings)"
  finish
}
result link 1 "[file tail $::env(CHECK_NETLIST)] linked as $::env(CHECK_DESIGN)"

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------
with_output_to_variable text {
  set ::status [catch {read_sdc $::sdc} ::error]
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$status || [llength $warnings]} {
  set shown [expr {$status ? $error : [join [lrange $warnings 0 2] {; }]}]
  result readback 0 "$name: $shown ([llength $warnings] warnings)"
} elseif {![llength $clocks]} {
  result readback 0 "$name defines no clock"
} else {
  result readback 1 "$name read without a warning, clocks [join $clocks {, }]"
}

finish
