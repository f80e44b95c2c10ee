# Final database, and timing on extracted parasitics

open_stage eco

# A level whose grid gains straps as metal only after the routed repair names their script
if {[info exists late_straps_script]} {
  source $late_straps_script
}

read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database is written before extraction, which drops the router's patches.
save_stage final

set reports [stage_dir final]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_stage final 1
