# ============================================================================
# write_views.tcl : timing view and abstract of the routed block
# ============================================================================
# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints carry no driving cell, which the model would count into
# every arc. The scan enable is left free, so that the view holds the shift
# paths beside the functional ones for the level above.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model takes the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
