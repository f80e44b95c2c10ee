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
set cell_area [expr {([cell_area_um2] + [scan_swap_area_um2]) * (1 + $expected_growth)}]
set core_area [expr {$cell_area / $target_utilization + [llength $tables] * $macro_width * $macro_height}]

# The top's outline settings, read in an interpreter of their own
set top_settings [interp create]
$top_settings eval [list set platform_dir $platform_dir]
$top_settings eval [list set build_root $build_root]
$top_settings eval [list source $top_setup]
foreach name {row_channel column_channel eco_strip_height} {
  set top_$name [$top_settings eval [list set $name]]
}
set top_margin [$top_settings eval {set core_margin}]
interp delete $top_settings

# Slice outline. Three pairs at the least channel make a row 136 um wide, and a slice that
# narrow stands so tall that the engine (two slices side by side, two above each other, the
# band below) comes out narrower than high. The pair channels therefore widen in steps of
# 0.432 um, and for each width the rows below the tables take the whole number of 2.16 um
# rows nearest to the target utilization (or one row more or less). Of the outlines whose
# engine comes within the tolerance of the aimed width over height, the one whose planned
# utilization lies nearest the target is taken. The channels hold each way's capture flops
# and the hold buffers at the table inputs, and the rows below the tables keep the rest.
# Rows below the tables start on a multiple of 2.16 um, so that the macro pins are on M4
# tracks and the rows are not cut.

# Neighbouring pairs stand apart by twice the halo, since the tables' M4 edge shapes break
# the spacing rule where they abut, and no row is left between them.
set pair_gap [expr {2 * $macro_halo}]
set macro_rows_height [snap_up $macro_height $row_height]
set macro_area [expr {[llength $tables] * $macro_width * $macro_height}]
set best {}
for {set step 0} {$step < 64} {incr step} {
  set channel [expr {$macro_channel + $step * 0.432}]
  set pair_offset [snap_up [expr {$macro_width + $channel}] $site_width]
  set pair_pitch [snap_up [expr {$pair_offset + $macro_width}] $site_width]
  set core_width [expr {$ways * $pair_pitch + ($ways - 1) * $pair_gap}]
  set nearest [expr {round(($core_area / $core_width - $macro_height) / 2.16) * 2.16}]
  foreach logic_height [list [expr {$nearest - 2.16}] $nearest [expr {$nearest + 2.16}]] {
    set core_height [expr {$logic_height + $macro_rows_height}]
    set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
    set slice_width [expr {$core_width + 2 * $core_margin}]
    set slice_height [expr {$core_height + 2 * $core_margin}]
    set engine_width [expr {2 * $slice_width + $top_column_channel + 2 * $top_margin}]
    set band_height [snap_up [expr {$engine_band_area / ($engine_width - 2 * $top_margin)}] 2.16]
    set engine_height [expr {2 * $slice_height + $top_row_channel + $top_eco_strip_height + $band_height + 2 * $top_margin}]
    set aspect [expr {$engine_width / $engine_height}]
    if {abs($aspect - $engine_aspect) > $engine_aspect_tolerance} {
      continue
    }
    set miss [expr {abs($utilization - $target_utilization)}]
    if {$best eq {} || $miss < [lindex $best 0] - 1e-9} {
      set best [list $miss $channel $pair_offset $pair_pitch $core_width $logic_height $core_height \
        $engine_width $engine_height $utilization]
    }
  }
}
if {$best eq {}} {
  error "no slice outline gives an engine within $engine_aspect_tolerance of $engine_aspect wide to high"
}
lassign $best miss channel pair_offset pair_pitch core_width logic_height core_height engine_width engine_height \
  utilization
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "core %.2f x %.2f um for %.0f um2 of cells, pair channels %.2f um, planned utilization %.3f" \
  $core_width $core_height $cell_area $channel $utilization]
puts [format "engine estimate %.1f x %.1f um, width over height %.3f" $engine_width $engine_height \
  [expr {$engine_width / $engine_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Table pairs
set macro_y [expr {$core_ly + $logic_height}]
for {set way 0} {$way < $ways} {incr way} {
  set x [expr {$core_lx + $way * ($pair_pitch + $pair_gap)}]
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
