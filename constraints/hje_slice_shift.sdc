# hje_slice, scan shift mode (ps, fF)

# Core clock, slowed to the tester's shift rate
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, the same shares as in functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set slice_inputs [get_ports {rst_n probe_valid probe_stream probe_tuple probe_bucket match_credit cfg_window scan_en scan_in}]
set slice_outputs [all_outputs]
set_input_delay {*}$core -max [expr {0.35 * $core_period}] $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max [expr {0.35 * $core_period}] $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs
