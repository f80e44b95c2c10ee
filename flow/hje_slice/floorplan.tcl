# hje_slice floorplan: a row of mirrored table pairs along the north edge

read_lefs
read_libraries {ss ff}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Table macros, R ways then S ways in instance order
set tables [instances_of $table_master]
set ways [expr {[llength $tables] / 2}]
set master [[lindex $tables 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set site_width 0.054
set row_height 0.27

# A pair is way k of the R table (MY) and way k of the S table (R0) around one channel, so
# the key compare of way k sees both of its inputs there.
set pair_offset [snap_up [expr {$macro_width + $macro_channel}] $site_width]
set pair_pitch [snap_up [expr {$pair_offset + $macro_width}] $site_width]
set core_width [expr {$ways * $pair_pitch}]

# Rows below the tables take the rest of the cells. The table origin sits on a multiple of
# 2.16 um, so that the macro pins are on M4 tracks and the rows are not cut.
set cell_area [expr {([cell_area_um2] + [scan_swap_area_um2]) * (1 + $expected_growth)}]
set core_area [expr {$cell_area / $target_utilization + [llength $tables] * $macro_width * $macro_height}]
set logic_height [snap_up [expr {$core_area / $core_width - $macro_height}] 2.16]
set core_height [expr {$logic_height + [snap_up $macro_height $row_height]}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "core %.2f x %.2f um for %.0f um2 of cells" $core_width $core_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Table pairs
set macro_y [expr {$core_ly + $logic_height}]
for {set way 0} {$way < $ways} {incr way} {
  set x [expr {$core_lx + $way * $pair_pitch}]
  set r_way [lindex $tables $way]
  set s_way [lindex $tables [expr {$way + $ways}]]
  place_macro -macro_name [$r_way getName] -location [list $x $macro_y] -orientation MY -exact
  place_macro -macro_name [$s_way getName] -location [list [expr {$x + $pair_offset}] $macro_y] -orientation R0 -exact
  $r_way setPlacementStatus LOCKED
  $s_way setPlacementStatus LOCKED
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage floorplan
report_stage floorplan
