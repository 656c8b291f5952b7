# ============================================================================
# dfe_partition_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock at the tester's shift rate
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high: every flop loads from its chain and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load of every port
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Chains run straight to the top's south pins: the tester's 12 ns there plus
# up to 2.5 mm of buffered wire in the top, about 2 ns.
set_input_delay {*}$outside -max 14.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 14.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# The tester also drives the test controls and the reset pin.
set test_inputs [get_ports {scan_en scan_mode rst_core_n}]
set_input_delay {*}$outside -max 14.0 $test_inputs
set_input_delay {*}$outside -min 0.0  $test_inputs

# Functional ports keep their functional budgets.
set bus_inputs [get_ports {bus_valid bus_kind[*] bus_data[*] result_ready}]
set_input_delay {*}$outside -max 4.2 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {bus_ready result_valid result_data[*]}]
set_output_delay {*}$outside -max 4.2 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs
