# hje ECO revision, scan shift mode (ps, fF), the same budgets as the base

# Core clock, slowed to the tester's shift rate
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue register files have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# R and S ingest, results and the core scan chains
set core_inputs [get_ports {s_axis_*_tdata s_axis_*_tvalid s_axis_*_tuser m_axis_res_tready scan_en test_mode scan_in[20:1]}]
set core_outputs [get_ports {s_axis_*_tready m_axis_res_tdata m_axis_res_tvalid m_axis_res_tkeep scan_out[20:1]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB and the pclk scan chain
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[0]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[0]}]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Reset inputs
# With the synchronizers bypassed, rst_n reaches the reset pipeline directly. The tester
# holds it for many shift cycles, so a zero input delay clocks its paths and a bound of
# one shift period from the pin replaces the budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold check on rst_n, because the tester changes it only between shift sequences.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise reaches the APB reset pipeline directly and gets one pclk period.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# No hold check on presetn, for the same reason as rst_n.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# APB to core: the configuration and snapshot requests reach two-flop synchronizers and the
# transfer register holds while its request is up, so one shift period bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# The APB and core clocks are asynchronous, so a hold check from pclk to clk has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: the acknowledges, need and ready reach two-flop synchronizers and the counter
# snapshot holds while APB may read it, so one shift period bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk to pclk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
