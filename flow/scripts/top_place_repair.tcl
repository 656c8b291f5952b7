# ============================================================================
# top_place_repair.tcl : setup repair of the placed top
# ============================================================================
# The reset and crossing nets span the die, and the design repair before
# detailed placement only buffers them for slew, in long chains. A setup
# repair on the legal placement rebuilds them for timing.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
