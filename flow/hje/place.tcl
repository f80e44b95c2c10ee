# hje placement: ingest pins west and results east beside the band, the rest south

open_stage pdn
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The band ends where the south slices begin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_rows [lsort -integer [lmap slice [instances_of $slice_master] {lindex [$slice getLocation] 1}]]
set band_top [expr {double([lindex $slice_rows 0]) / $dbu}]
set_io_pin_constraint -region left:$core_margin-$band_top -pin_names {s_axis_r_* s_axis_s_*}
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

detailed_placement
check_placement

save_stage place
report_stage place 1
