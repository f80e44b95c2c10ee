# Global route, and timing repair on the routed estimate

open_stage clock
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells

set reports [stage_dir groute]
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss_before.rpt
report_worst_slack -max -digits 1 > $reports/before.rpt
report_worst_slack -min -digits 1 >> $reports/before.rpt

repair_design
repair_timing -setup -repair_tns 100 -setup_margin $repair_setup_margin
# The residue of hold after the clock stage, with the longest delay cells where the level
# says so, or else with every delay cell as in release 1.0
if {$residue_hold_long_cells} {
  repair_hold $hold_margin
} else {
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# Guides again for the cells that repair added or moved
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt

save_stage groute
report_stage groute 1
