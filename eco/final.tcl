# ECO revision, last step: final database, and timing on extracted parasitics

source eco/setup.tcl

read_lefs
read_libraries {ss ff}
read_db [stage_dir repair]/$design.odb
run_hook loaded
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

save_stage final

set reports [stage_dir final]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
foreach {group ports} {
  result_data m_axis_res_tdata* result_keep m_axis_res_tkeep* result_valid m_axis_res_tvalid
  ingest_ready s_axis_*_tready
} {
  report_checks -path_delay max -corner ss -to [get_ports $ports] -fields {slew capacitance fanout} \
    > $reports/${group}_ss.rpt
}
foreach {group ports} {result_ready m_axis_res_tready ingest s_axis_*} {
  report_checks -path_delay max -corner ss -from [get_ports $ports] -fields {slew capacitance fanout} \
    > $reports/${group}_ss.rpt
}
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_stage final 1
