# ============================================================================
# dfe_top_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks at the tester's shift rate
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold  0.05 [get_clocks clk_link]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Shift mode holds both test controls high: every flop loads from its chain,
# every clock gate is open, and the reset pins drive the registers directly
# instead of through the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drive and load of every port
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set link_edge [at_mean_arrival clk_link]

# Chains at the tester: chain 3 is the link domain's, all others the core's
set link_scan_in  [get_ports {scan_in[3]}]
set link_scan_out [get_ports {scan_out[3]}]
set_input_delay  {*}$link_edge -max 12.0 $link_scan_in
set_input_delay  {*}$link_edge -min 0.0  $link_scan_in
set_output_delay {*}$link_edge -max 12.0 $link_scan_out
set_output_delay {*}$link_edge -min 0.0  $link_scan_out

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_edge -max 12.0 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_output_delay {*}$core_edge -max 12.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out

# The tester holds the reset pins while it shifts, each on its own domain's
# clock, and they reach the registers' resets through the scan bypass.
set_input_delay {*}$core_edge -max 12.0 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0  [get_ports rst_core_n]
set_input_delay {*}$link_edge -max 12.0 [get_ports rst_link_n]
set_input_delay {*}$link_edge -min 0.0  [get_ports rst_link_n]

# Functional ports keep their functional budgets.
set link_inputs [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$link_edge -max 4.2 $link_inputs
set_input_delay  {*}$link_edge -min 0.0 $link_inputs
set_output_delay {*}$link_edge -max 4.2 [get_ports in_ready]
set_output_delay {*}$link_edge -min 0.0 [get_ports in_ready]

set output_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -max 4.2 $output_outputs
set_output_delay {*}$core_edge -min 0.0 $output_outputs
set_input_delay  {*}$core_edge -max 4.2 [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports out_ready]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# None in this mode: every flop loads from its chain, each chain stays in one
# clock domain, and the synchronizers' data inputs are not selected.
