# ============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here
# before setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold the scan enable low. The flow leaves it
# free, so that the shift paths between neighbouring flops get their hold
# repair with the rest.
unset_case_analysis [get_ports scan_en]

# With SRAM_HOLD_UNCERTAINTY set, the SRAM clock pins take that hold
# uncertainty in place of the clock's, so that one hold repair keeps a wider
# margin at the SRAM inputs than elsewhere. It stays in the saved
# constraints, so the later repairs keep it too.
if {[info exists ::env(SRAM_HOLD_UNCERTAINTY)]} {
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
    }
  }
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
  puts "SRAM clock pins: [llength $sram_clock_pins] with $::env(SRAM_HOLD_UNCERTAINTY) ns of hold uncertainty"
}

# Setup, then hold, then legal places for the new cells. Hold is repaired
# with the smallest buffer alone, which adds the most delay for its area.
estimate_parasitics -placement
repair_timing_helper -setup
set larger_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_dont_use $larger_buffers
repair_timing_helper -hold
unset_dont_use $larger_buffers
detailed_placement
optimize_mirroring
utl::info FLW 13 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Hold cells and their share of the cell area
set hold_area 0.0
set hold_count 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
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
utl::info FLW 14 [format "Hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of cells." \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
