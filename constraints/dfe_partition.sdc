# ============================================================================
# dfe_partition.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.474 [get_ports clk_core]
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
# Functional mode holds the scan enable low, so that only the functional data
# inputs of the scan flops and the clock gates' own enables are timed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load of every port
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
# The top reaches every pin from a register in its west strip or east column,
# through at most 1 mm of buffered wire: clock to output 0.5 ns, wire and
# repeaters 1.0 ns, 5% derate, so about 1.6 ns of the 4.2 ns given to it.
# The partition keeps 8.474 - 4.2 - 0.25 = 4.02 ns for the port buffer and the
# wire to its own port register in the west column.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Bus from the pair dealer
set bus_inputs [get_ports {bus_valid bus_kind[*] bus_data[*]}]
set_input_delay {*}$outside -max 4.2 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 4.2 [get_ports bus_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bus_ready]

# Results to the collector and merger
set_input_delay {*}$outside -max 4.2 [get_ports result_ready]
set_input_delay {*}$outside -min 0.0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max 4.2 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Synchronized reset from the top's reset control
set_input_delay {*}$outside -max 4.2 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# Scan ports carry no functional data, but keep the same budget so that the
# chain ends stay next to their pins.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
