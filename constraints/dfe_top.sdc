# ============================================================================
# dfe_top.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Core clock, 118 MHz
create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# Link clock, 96 MHz, asynchronous to the core clock
create_clock -name clk_link -period 10.416 [get_ports clk_link]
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
# Functional mode holds both test controls low: the scan flops load their
# functional data, the clock gates follow their own enables, and the resets
# come from the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drive and load of every port
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Link stream from the abutting receiver, clk_link
set link_edge [at_mean_arrival clk_link]
set link_inputs [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$link_edge -max 4.2 $link_inputs
set_input_delay  {*}$link_edge -min 0.0 $link_inputs
set_output_delay {*}$link_edge -max 4.2 [get_ports in_ready]
set_output_delay {*}$link_edge -min 0.0 [get_ports in_ready]

# Output stream to the framer, clk_core
set core_edge [at_mean_arrival clk_core]
set output_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -max 4.2 $output_outputs
set_output_delay {*}$core_edge -min 0.0 $output_outputs
set_input_delay  {*}$core_edge -max 4.2 [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports out_ready]

# Scan chains idle in this mode, but their ports stay bounded on the clock
# of their chain: chain 3 is the link domain's.
set link_scan_in  [get_ports {scan_in[3]}]
set link_scan_out [get_ports {scan_out[3]}]
set_input_delay  {*}$link_edge -max 4.2 $link_scan_in
set_input_delay  {*}$link_edge -min 0.0 $link_scan_in
set_output_delay {*}$link_edge -max 4.2 $link_scan_out
set_output_delay {*}$link_edge -min 0.0 $link_scan_out

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_edge -max 4.2 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 4.2 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# Both pins are asynchronous and reach only the pin synchronizers of both
# domains, which sample them as data. One core period bounds the pin-to-
# first-stage delay, so that both domains see a pin change within a cycle of
# each other; hold has no meaning for an asynchronous pin.
set reset_pins [get_ports {rst_core_n rst_link_n}]
set_max_delay 8.474 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Crossings between clk_link and clk_core
# ----------------------------------------------------------------------------
# Each bounded path ends on the first stage of a two-stage synchronizer or on
# a word that a synchronized pointer guards. One core period, the shorter of
# the two, keeps the skew between the bits of a Gray pointer below either
# period, so that the far side sees each pointer step as one code change.
# Hold is not checked between asynchronous clocks.

# The units are modules while synthesis reads this file and are flattened in
# the layout, so a unit's path ends in a slash there and in a dot here.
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

# FIFO words, read by the core. A word is written at the same link edge as
# the pointer step that exposes it. The step reaches the synchronizer's first
# stage at a core edge C(k-1) at the earliest, and the core's head and fourth
# word registers (u_link_fifo head_word, fourth_word) load the word at C(k)
# at the earliest, more than one core period after the write, so one core
# period is a safe bound.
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
