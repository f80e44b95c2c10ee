# Timing repair on extracted parasitics of the routed database, then fill

open_stage route
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
unset_dont_use {HB*}

# A level may hold slews under a tighter limit than Liberty's here, where sign-off's
# extraction reads some long nets' slews a few percent higher than this repair does.
if {[info exists routed_max_slew_ps]} {
  set_max_transition $routed_max_slew_ps [current_design]
}

# Inputs that a level's setup names get a deeper hold margin (flow/hje/setup.tcl says why)
if {[info exists port_hold_margin]} {
  set ports [get_ports -filter "direction == input" $port_hold_inputs]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $ports
}

# The estimates of the earlier stages read hold at the tables up to 25 ps better than
# extraction does, so hold is closed here on extracted wires. The round of extraction,
# repair and incremental routing on a routed database comes from the tool layer.
set reports [stage_dir eco]
file mkdir $reports
if {![llength [info commands ::hook_repair_routed]]} {
  error "the tool layer gives no repair of a routed database (hook_repair_routed)"
}
hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules
check_antennas -report_file $reports/antenna.rpt

# Fill cells carry only the rails, so they go in after routing without new spacing faults.
filler_placement $fill_cells
global_connect
check_placement

save_stage eco
report_stage eco 1
