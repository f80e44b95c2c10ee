# hje clock trees (clk and pclk) and hold repair

open_stage repair
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The queue register files' clock pins are taken off the clock net while the tree is built
# and then get a buffer for each queue, a little above the depth of the register leaves.
# The slices' clk pins stay on, and the builder balances them by the clock tree latency
# in their timing views.
set block [ord::get_db_block]
set clock_nets [lmap port {clk pclk} {[$block findBTerm $port] getNet}]
set queue_clocks [detach_macro_clocks $queue_master {wclk rclk}]

# The tree is routed on M5 and up, where the wire costs a third of the stock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew
puts "[attach_to_register_tree $queue_clocks $macro_clock_span $macro_clock_cell $macro_clock_levels] queue clock buffers"
set_propagated_clock [all_clocks]
detailed_placement
foreach net $clock_nets {
  puts "[freeze_clock_tree $net] tree cells fixed on [$net getName]"
}

# Scan chains again, now that each flop's clock leaf is known: consecutive flops share a
# leaf where they can, so that shift needs few hold cells (leaf_chain_order). Repair then
# buffers the new links as placement's repair did the first ones.
file mkdir [stage_dir clock]
puts "[restitch_scan_chains [array get scan_chains] scan_in scan_out $scan_leaf_band \
  [stage_dir place]/scan_chains.txt [stage_dir clock]/scan_chains.txt] repeaters left unloaded removed"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $repair_setup_margin

# The tree before hold repair, which the scan link report reads (make scan-links)
save_stage tree

# Hold: shared padding ahead of each queue input net, then per pin for the rest. Hold
# padding may use the kit's longest delay cells (allow_hold_cells).
allow_hold_cells
puts "[pad_macro_inputs $queue_master {wclk rclk} $hold_drive_cell $hold_pad_cell $hold_margin 8] shared hold cells at the queues"
repair_hold $hold_margin
detailed_placement

# The hold cells crowd the band near the ports and queues, and legalizing them moves some
# cells of the merge far enough to cost setup again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $repair_setup_margin
detailed_placement
check_placement

set reports [stage_dir clock]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt

save_stage clock
report_stage clock 1
