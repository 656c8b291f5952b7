# ============================================================================
# standalone_sdc.tcl : constraints of one mode without sign-off's helpers
# ============================================================================
# Run by sta, in which sign-off also evaluates its helpers: in the layout
# tool the helper takes another branch, which chose a different reference
# pin for clk_core on the t11 top (0.6 ps of setup slack at the typical
# corner). The level's netlist is read with the parasitics of all three
# corners, so that every port budget is evaluated against the clock tree as
# built, and the constraints are written back as plain commands with their
# values. Settings come from the environment (SDC_*); file names in
# SDC_SPEF take the corner in place of %.

foreach name {SDC_NETLIST SDC_DESIGN SDC_SOURCE SDC_OUT SDC_SPEF SDC_LIBS_slow SDC_LIBS_typ SDC_LIBS_fast} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR standalone_sdc: $name is not set"
    exit 1
  }
}
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(SDC_SPEF)]
}

# With all three corners loaded, each port budget takes the register clock
# pin that lies nearest the mean arrival at every corner together.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

set written $::env(SDC_OUT).written
write_sdc -no_timestamp $written

# ----------------------------------------------------------------------------
# Plain copy
# ----------------------------------------------------------------------------
# Every driving cell names the slow library, which is dropped, so that the
# file reads with the Liberty of any corner.
set channel [open $written r]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $written

set name [file tail $::env(SDC_OUT)]
set mode [expr {[string match *_shift.sdc $::env(SDC_SOURCE)] ? "scan shift" : "functional"}]
set rule [string repeat = 76]
set output [list \
  "# $rule" \
  "# $name : $mode mode of $::env(SDC_DESIGN), plain SDC" \
  "# $rule" \
  "# Written by scripts/standalone_sdc.tcl from the project's [file tail $::env(SDC_SOURCE)] on" \
  "# the routed netlist [file tail $::env(SDC_NETLIST)]. Each port delay counts from the register" \
  "# clock pin named by -reference_pin, the one nearest the mean clock arrival" \
  "# at the slow, typical and fast corners. Do not edit."]
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line "" line
  }
  lappend output $line
}

set channel [open $::env(SDC_OUT) w]
puts $channel [join $output \n]
close $channel
puts "standalone_sdc: [llength $output] lines in $::env(SDC_OUT)"
