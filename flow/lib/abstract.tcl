# Abstract of the placed level for the level above: the LEF, and Liberty for one corner

open_stage $abstract_stage
set corner $::env(FLOW_CORNER)
read_libraries [list $corner]

# Behind a built tree the model carries the tree's latency: the clocks are propagated and
# the port budgets count from the tree's mean arrival.
set tree_built [expr {$abstract_stage eq "clock"}]
set ::clock_tree_built $tree_built
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set dir [stage_dir abstract]
set corner_names {ss slow ff fast tt typical}
write_timing_model -corner $corner $dir/${design}_[dict get $corner_names $corner].lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
