# Timing repair at placement, with ideal clocks

open_stage place
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

set reports [stage_dir repair]
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage repair
report_stage repair 1
