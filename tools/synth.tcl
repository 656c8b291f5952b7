# ============================================================================
# synth.tcl : gatesyn synthesis of one level from the flow's variables
# ============================================================================
# Run as 'gatesyn tools/synth.tcl' inside the flow's make environment, which
# exports DESIGN_NAME, VERILOG_FILES, SDC_FILE, the libraries and the netlist
# path (SYNTH_NETLIST_FILES).

set design   $::env(DESIGN_NAME)
set netlist  [lindex $::env(SYNTH_NETLIST_FILES) 0]
set reports  [file dirname $netlist]
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries: slow corner, standard cells first, SRAM views last
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Scan flops are swapped in during layout, and latches, three-state drivers
# and delay cells have no place in the logic.
set_dont_use [concat $::env(DONT_USE_CELLS) {
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}]

set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and number, so that the RTL check and
# the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set parameters {}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
  foreach {name value} $::env(VERILOG_TOP_PARAMS) {
    lappend parameters -parameter $name=$value
  }
}
read_rtl -top $design {*}$parameters {*}$::env(VERILOG_FILES)

# Every cell keeps the path of its unit in its name, so that layout can place
# units by region: all modules, with logic still optimised across them, or
# only the modules named, which nothing crosses.
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]
set kept_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
if {$hierarchical} {
  set_keep_hierarchy -all -across
}
if {[llength $kept_modules]} {
  set_keep_hierarchy {*}$kept_modules
}
link_design

# Clock gates are instantiated in the RTL; the always-open ones stay too.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "Clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------
synthesize -stages $reports/stages

if {$hierarchical || [llength $kept_modules]} {
  write_netlist -flat -paths $netlist
} else {
  write_netlist $netlist
}
# The kept units one module each, for a revision's reference that takes
# some units from another run
if {[info exists ::env(SYNTH_UNITS_NETLIST)] && $::env(SYNTH_UNITS_NETLIST) ne ""} {
  write_netlist $::env(SYNTH_UNITS_NETLIST)
}
write_register_record $reports/registers.tsv
report_results                     > $reports/synth_results.txt
report_cell_usage -flat            > $reports/synth_stat.txt
report_estimate -path_count 4      > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_checks.txt
report_memories                    > $reports/synth_memories.txt
