# ============================================================================
# top_scan_swap.tcl : scan flops, then the top's constraints read again
# ============================================================================
# The swap rebuilds every flop under its own name, which drops the crossing
# exceptions that name those flops. Reading the constraints again binds them
# to the scan flops before the floorplan's constraints are written.

source [file join [file dirname [info script]] scan_swap.tcl]

read_sdc $::env(TOP_SDC_FILE)

# As after the swap, the scan enable stays free in the flow, so that the
# shift paths get their hold repair with the rest.
unset_case_analysis [get_ports scan_en]
