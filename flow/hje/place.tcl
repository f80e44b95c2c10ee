# hje placement: ingest pins west and results east beside the band, the rest south

open_stage pdn
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The band ends where the south slices begin. The ingest pins stay above the west queue
# row, which starts at the core's edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_rows [lsort -integer [lmap slice [instances_of $slice_master] {lindex [$slice getLocation] 1}]]
set band_top [expr {double([lindex $slice_rows 0]) / $dbu}]
set queue_top [tcl::mathfunc::max {*}[lmap queue [instances_of $queue_master] {[$queue getBBox] yMax}]]
set_io_pin_constraint -region left:[expr {double($queue_top) / $dbu + 1}]-$band_top -pin_names {s_axis_r_* s_axis_s_*}
set_io_pin_constraint -region right:$core_margin-$band_top -pin_names {m_axis_res_*}
set_io_pin_constraint -region bottom:* \
  -pin_names {clk rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*}

# No pins under the queues, whose own pins crowd M4 there
set excluded {}
foreach queue [instances_of $queue_master] {
  set box [$queue getBBox]
  lappend excluded -exclude bottom:[expr {double([$box xMin]) / $dbu}]-[expr {double([$box xMax]) / $dbu}]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location, then buffer trees for scan_en and the other wide nets. Repair
# leaves a net under case analysis alone, and both modes hold scan_en, so the case is lifted
# while repair runs.
stitch_scan_chains [array get scan_chains] scan_in scan_out $scan_band [stage_dir place]/scan_chains.txt
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Every input that switches gets a buffer of its own. A few inputs meet a reset gate ahead
# of their first flop, and sign-off wants a buffer between the port and any logic.
buffer_ports -inputs
set_opt_config -keep_port_buffers 1

# The slices' scan outputs reach their ports with no cell between, and sign-off wants a
# buffer at every port that switches, so each gets one beside its pin.
set index 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $core_margin] \
    -buffer_name scan_port_buf_${index}_ -net_name scan_port_${index}_
  incr index
}

detailed_placement
check_placement

save_stage place
report_stage place 1
