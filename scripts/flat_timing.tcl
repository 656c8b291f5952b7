# ============================================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ============================================================================
# One mode (FLAT_MODE, constraints FLAT_SDC) at one corner (FLAT_CORNER,
# libraries FLAT_LIBS) in each session, since a session with several
# corners mixes their clock latencies.

source [file join [file dirname [info script]] layout_checks.tcl]

require_env {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST
             FLAT_TOP_SPEF FLAT_PARTITION_SPEF}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
require_files [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) \
  [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
        $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)]]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# A module that no netlist or library defines becomes a black box with a
# warning only, so the link's messages are kept and judged.
sta::redirect_string_begin
set failed [catch {link_design -hier dfe_top} message]
set text [sta::redirect_string_end]
set unlinked [lmap line [split "$text\n$message" \n] {
  if {![regexp -nocase {(not found|black box|unknown|undefined|ERROR)} $line]} continue
  string trim $line
}]
# The partition copies, as the top's netlist instantiates them
set channel [open $::env(FLAT_TOP_NETLIST) r]
set matches [regexp -all -inline -line {^\s*dfe_partition\s+(\S+)\s*\(} [read $channel]]
close $channel
set partitions [lsort [lmap {match name} $matches { set name }]]
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
result link [expr {!$failed && ![llength $unlinked] && [llength $partitions] == 4}] \
  [expr {[llength $unlinked] || $failed ? "[llength $unlinked] link problems, first: [lindex $unlinked 0]" \
                                        : "$cells cells, partitions [join $partitions {, }]"}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's own nets, then each copy of the partition under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
# A spare gate's open output drives no net, and a spare tie cell whose
# loads a metal-only revision took over drives a net without a load, so
# neither has anything to annotate and both are counted apart. Every other
# listed driver fails.
set unannotated 0
set open_outputs 0
set first_unannotated ""
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)} $line -> pin]} continue
  set pin_object [get_pins -quiet $pin]
  set net [get_nets -quiet -of_objects $pin_object]
  if {[llength $pin_object] && (![llength $net]
      || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net]]))} {
    incr open_outputs
    continue
  }
  incr unannotated
  if {$first_unannotated eq ""} {
    set first_unannotated $pin
  }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  set unannotated -1
}
result parasitics [expr {$unannotated == 0}] \
  [expr {$unannotated < 0 ? "no annotation report" : \
         $unannotated ? "$unannotated drivers unannotated, first: $first_unannotated" \
                      : "every net of the top and of [llength $partitions] partitions annotated, $open_outputs open outputs"}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints of the mode, read once the tree exists, so that
# the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set problems [lmap line [split $text \n] {
  if {![regexp {^Warning: (.*)$} $line -> problem]} continue
  set problem
}]
set details [lmap line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> object]} continue
  set object
}]
result constraints [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[join [lrange $problems 0 2] {; }] ([join [lrange $details 0 3] {, }])" \
                             : "[file tail $::env(FLAT_SDC)], every endpoint constrained"}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list {} {} {}]
  }
  list [$path slack] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

foreach {name delay} {setup max hold min} {
  lassign [worst_path $delay] slack from to
  if {$slack eq ""} {
    result $name 0 "no $name path timed"
    continue
  }
  set slack_ns [expr {$slack * 1e9}]
  result $name [expr {$slack_ns >= 0.0}] \
    [format "%+.3f ns, %s to %s; TNS %.3f ns" $slack_ns $from $to [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

finish "flat timing of $mode at $corner"
