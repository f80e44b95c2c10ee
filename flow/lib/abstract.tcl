# Abstract of a level for the level above: the LEF, and Liberty for one corner

open_stage $abstract_stage
set corner $::env(FLOW_CORNER)
read_libraries [list $corner]

# The model carries the tree's latency: the clocks are propagated and the port budgets
# count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set dir [stage_dir abstract]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/${design}_$corner.spef
read_spef $dir/${design}_$corner.spef

set corner_names {ss slow ff fast tt typical}
write_timing_model -corner $corner $dir/${design}_[dict get $corner_names $corner].lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
