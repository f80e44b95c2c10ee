# hje clock trees (clk and pclk) and hold repair

open_stage repair
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The tree is routed on M5 and up, where the wire costs a third of the stock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Hold padding may use the kit's delay cells, which the list for repair otherwise bars.
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

set reports [stage_dir clock]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_clock_skew > $reports/skew.rpt

save_stage clock
report_stage clock 1
