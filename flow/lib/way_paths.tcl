# Worst setup slack of each way's paths at one stage of the slice: from each of the way's
# two tables (R and S, whichever the probe reads) into the way's capture flops (read), into
# each table's inputs (write: the table stage's address, data and enables), and from the
# capture flops through the key and interval compares. Reports only.

set from_stage $::env(WAY_PATHS_STAGE)
open_stage $from_stage
read_libraries {ss}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Parasitics of the stage: placement's estimate, global route's, or the routed extraction
if {$from_stage in {floorplan scan pdn place repair}} {
  estimate_parasitics -placement
} elseif {$from_stage in {clock tree groute}} {
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route
  estimate_parasitics -global_routing
} else {
  set_propagated_clock [all_clocks]
  read_spef [stage_dir final]/$design.spef
}

set reports [stage_dir way_paths]
file mkdir $reports
set out [open $reports/$from_stage.txt w]
puts $out [format "%-5s %-6s %-22s %10s %10s" way table from "read_ps" "write_ps"]
set tables [instances_of $table_master]
set ways [expr {[llength $tables] / 2}]
for {set way 0} {$way < $ways} {incr way} {
  set capture [get_cells "g_way_data\\\[$way\\\].data*"]
  foreach {table index} [list R $way S [expr {$way + $ways}]] {
    set macro [lindex $tables $index]
    set path [find_timing_paths -from [get_cells [$macro getName]] -to $capture -path_delay max]
    set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
    set into [find_timing_paths -to [get_cells [$macro getName]] -path_delay max]
    puts $out [format "%-5d %-6s %-22s %10.1f %10.1f" $way $table [string map {\\ {}} [$macro getName]] $slack \
      [get_property $into slack]]
  }
  set path [find_timing_paths -from $capture -path_delay max]
  puts $out [format "%-5d %-6s %-22s %10.1f" $way compare "g_way_data\[$way\]" [get_property $path slack]]
  report_checks -from $capture -path_delay max -fields {slew capacitance fanout} -digits 1 >> $reports/${from_stage}_compare_$way.rpt
}
close $out
puts [read [open $reports/$from_stage.txt]]
