# hje ECO revision, functional mode (ps, fF)

# Core clock
set core_period 833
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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed by test mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# R and S ingest
# The revision's neighbours take half the period on both directions of the handshake,
# because tready runs back over the same wires as the data.
set ingest_inputs [get_ports -filter "direction == input" s_axis_*]
set ingest_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $ingest_outputs
set_output_delay {*}$core -min 0 $ingest_outputs

# Results, on the north edge
# The consumer's tready comes back over the same distance as the data, so it gets the
# same 55% of the period.
set result_inputs [get_ports -filter "direction == input" m_axis_res_*]
set result_outputs [get_ports -filter "direction == output" m_axis_res_*]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan and test controls; chain 0 runs on pclk, the others on clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[20:1]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {scan_out[20:1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[20:1]}]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]

# Reset inputs
# rst_n is asynchronous and enters only the core reset synchronizer. A zero input delay
# clocks its paths, and a bound of one core period from the pin replaces the budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold check on rst_n, because the synchronizer takes any arrival time.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise enters only the APB reset synchronizer and is bounded to one pclk period.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# No hold check on presetn, for the same reason as rst_n.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# APB to core: the configuration and snapshot requests reach two-flop synchronizers and the
# transfer register holds while its request is up, so one core period bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# The APB and core clocks are asynchronous, so a hold check from pclk to clk has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: the acknowledges, need and ready reach two-flop synchronizers and the counter
# snapshot holds while APB may read it, so one core period (the faster clock) bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk to pclk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
