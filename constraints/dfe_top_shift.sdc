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
# Reset pins into the other domain
# ----------------------------------------------------------------------------
# Either pin resets both sides of the FIFO's combined reset, so in this mode
# rst_link_n also acts directly on core registers and rst_core_n on link
# registers, and each pin's synchronizer in the other domain samples it as
# data. These paths cross between the two clocks, so they are bounded by one
# shift period, the tester's 12 ns included, without a hold check.
set core_reset_pin [get_ports rst_core_n]
set link_reset_pin [get_ports rst_link_n]
set_max_delay 40.0 -ignore_clock_latency -from $link_reset_pin -to [get_clocks clk_core]
set_false_path -hold -from $link_reset_pin -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from $core_reset_pin -to [get_clocks clk_link]
set_false_path -hold -from $core_reset_pin -to [get_clocks clk_link]

# ----------------------------------------------------------------------------
# Crossings between clk_link and clk_core
# ----------------------------------------------------------------------------
# Every flop loads from its chain here, so the data inputs of the
# synchronizers and of the FIFO's readers are not selected. The crossing
# paths to them stay in the netlist and keep the functional mode's bound
# and reasons, without a hold check.
set inside [expr {[llength [get_cells -quiet u_link_fifo]] ? "/" : "."}]

# Gray write pointer into the core domain
set write_gray       [get_cells "u_link_fifo${inside}write_gray*"]
set write_gray_sync  [get_cells "u_link_fifo${inside}u_write_pointer_sync.first_stage*"]
set_max_delay 8.474 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# Gray read pointer into the link domain
set read_gray        [get_cells "u_link_fifo${inside}read_gray*"]
set read_gray_sync   [get_cells "u_link_fifo${inside}u_read_pointer_sync.first_stage*"]
set_max_delay 8.474 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# FIFO words, read by the core
set fifo_words [get_cells "u_link_fifo${inside}g_entry*.word*"]
set_max_delay 8.474 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Reset handshake status, link side into the core domain
set link_status      [get_cells [list u_reset_control${inside}link_epoch* u_reset_control${inside}link_cleared* u_reset_control${inside}link_stop*]]
set link_status_sync [get_cells "u_reset_control${inside}u_link_status.first_stage*"]
set_max_delay 8.474 -ignore_clock_latency -from $link_status -to $link_status_sync
set_false_path -hold -from $link_status -to $link_status_sync

# Reset handshake status, core side into the link domain
set core_status      [get_cells [list u_reset_control${inside}core_epoch* u_reset_control${inside}core_cleared* u_reset_control${inside}core_stop*]]
set core_status_sync [get_cells "u_reset_control${inside}u_core_status.first_stage*"]
set_max_delay 8.474 -ignore_clock_latency -from $core_status -to $core_status_sync
set_false_path -hold -from $core_status -to $core_status_sync
