# ============================================================================
# handoff_sdc_timing.tcl : worst slack of a level under one SDC
# ============================================================================
# Run by sta, once with the source constraints and once with the hand-off
# copy, on the hand-off netlist and parasitics of all three corners. Both
# must print the same lines. Settings come from the environment (TIMING_*);
# a % in TIMING_SPEF stands for the corner.

set corners {slow typ fast}
foreach name {TIMING_SDC TIMING_NETLIST TIMING_DESIGN TIMING_SPEF TIMING_LIBS_slow TIMING_LIBS_typ TIMING_LIBS_fast} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR handoff_sdc_timing: $name is not set"
    exit 1
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(TIMING_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_DESIGN)
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(TIMING_SPEF)]
}

# The source constraints take their port budgets from the built tree, as
# sign-off reads them. The hand-off copy sets its clocks propagated itself.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  puts [format "slack %-4s setup %9.4f hold %9.4f tns %9.4f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -max]]
}
with_output_to_variable unchecked {
  check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -generated_clocks
}
foreach line [lsort [split $unchecked \n]] {
  if {[regexp {^\s+(\S+)} $line -> name]} {
    puts "unchecked $name"
  }
}
