# ============================================================================
# top_post_cts.tcl : top constraints on the built tree, then repair
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again before
# setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The scan enable stays free, as in placement, so that the shift paths
# between neighbouring flops get their hold repair too.
unset_case_analysis [get_ports scan_en]

# Setup and hold, then legal places for the new cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Hold buffers and their share of the cell area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
