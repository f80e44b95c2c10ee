# hje_slice placement: pins on the south edge, global placement, scan chains

open_stage pdn
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Every pin on the south edge: probes to the west, records to the east, the rest between.
# The top's picks sit under the west part of each slice and its merge lies to the east.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set probe_end [expr {0.45 * $width}]
set record_start [expr {0.58 * $width}]
set_io_pin_constraint -region bottom:0-$probe_end \
  -pin_names {probe_valid probe_stream probe_tuple* probe_bucket* cfg_window*}
set_io_pin_constraint -region bottom:$probe_end-$record_start \
  -pin_names {clk rst_n probe_credit match_credit event_overwrite scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:$record_start-$width \
  -pin_names {match_valid match_record*}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 4 -min_distance_in_tracks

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
