# ============================================================================
# placed_timing.tcl : worst paths and congestion of the placed design
# ============================================================================
# The placed database is timed against the functional constraints as
# written (scan enable held low, 5% derates, setup uncertainty), at the slow
# corner alone, with wires estimated from placement and ideal clocks.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set depth_report $::env(REPORTS_DIR)/3_placed_paths.rpt

# ----------------------------------------------------------------------------
# Summary and full paths
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 3  > $report
report_tns -max -digits 3          >> $report
report_worst_slack -min -digits 3  >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 3 >> $report

# ----------------------------------------------------------------------------
# Logic depth and unit of the worst paths
# ----------------------------------------------------------------------------
# A unit is the first level of the flattened instance name.
proc unit_of {name} {
  if {[regexp {^([^.\\]+)} $name -> unit] && [string match u_* $unit]} {
    return $unit
  }
  return (top)
}

set channel [open $depth_report w]
puts $channel [format "%8s %6s %-26s %-26s %s" slack depth start_unit end_unit "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -sort_by_slack] {
  # Cells passed, without the launching flop
  set depth 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  if {[get_property [get_property $path_end startpoint] is_register_clock]} {
    incr depth -1
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $channel [format "%8.3f %6d %-26s %-26s %s -> %s" [get_property $path_end slack] $depth \
    [unit_of $start] [unit_of $end] $start $end]
}
close $channel

# ----------------------------------------------------------------------------
# Congestion by global routing
# ----------------------------------------------------------------------------
# The level's own layers and reserves, as its global route will take them
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt

puts "Placed timing: [exec grep -m1 {worst slack} $report], paths in $depth_report"
