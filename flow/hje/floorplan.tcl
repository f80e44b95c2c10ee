# hje floorplan: four slices above a band of top logic and queues

read_lefs
read_libraries {ss ff}
read_verilog $::env(FLOW_NETLIST)
link_design $design
run_hook loaded
read_constraints

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices [instances_of $slice_master]
set queues [instances_of $queue_master]
set slice_width [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_height [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]
set queue_width [expr {double([[[lindex $queues 0] getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[[lindex $queues 0] getMaster] getHeight]) / $dbu}]
set site_width 0.054

# Band height: the top's cells at the band's share of its rows, beside the queues. Blocks
# move in steps of 2.16 um (a whole number of rows and of M4 and M5 tracks) and 0.432 um
# across (sites and M5 tracks).
# The core reaches east_strip_width past the east slices, under the revision's column.
set core_width [expr {2 * $slice_width + $column_channel + $east_strip_width}]
set cell_area [expr {([cell_area_um2] + [scan_swap_area_um2]) * (1 + $expected_growth)}]
set queue_area [expr {[llength $queues] * $queue_width * $queue_height}]
set band_height [snap_up [expr {($cell_area / $band_utilization + $queue_area) / $core_width}] 2.16]

# The outline must stay within 1.0 to 1.3 wide to high, which sets the least band.
set fixed_height [expr {2 * $slice_height + $row_channel + $eco_strip_height + 2 * $core_margin}]
set least_band [snap_up [expr {($core_width + 2 * $core_margin) / 1.3 - $fixed_height}] 2.16]
if {$band_height < $least_band} {
  set band_height $least_band
}
# A level may also set the band's least height, for the horizontal routes that cross it
if {[info exists band_min_height] && $band_height < $band_min_height} {
  set band_height $band_min_height
}
set core_height [expr {$band_height + $fixed_height - 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
# The east edge ends east_edge_in_stripe into a reserved M7 stripe (flow/hje/setup.tcl)
set m7_period [expr {$m7_reservation_period * [[[ord::get_db_tech] findLayer M7] getPitch]}]
set into [expr {round($east_edge_in_stripe * $dbu)}]
set die_ux [expr {double($into + $m7_period * int(ceil(double(round($die_ux * $dbu) - $into) / $m7_period))) / $dbu}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "band %.2f um high for %.0f um2 of cells; engine %.2f x %.2f um, width over height %.3f" \
  $band_height $cell_area $die_ux $die_uy [expr {$die_ux / $die_uy}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Slices: u_slice0 and u_slice1 in the south row, u_slice2 and u_slice3 above them, even
# numbers in the west column. A north slice's buses cross the south slice below it on M7.
set south_y [expr {$core_ly + $band_height}]
set north_y [expr {$south_y + $slice_height + $row_channel}]
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> number
  set x [expr {$core_lx + ($number % 2) * ($slice_width + $column_channel)}]
  set y [expr {$number < 2 ? $south_y : $north_y}]
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation R0 -exact
  $slice setPlacementStatus LOCKED
}

# Queues: each column's four queues in a row at the bottom of the band, R then S of the
# south slice, then of the north slice. The row starts at the column's west edge, under the
# slices' probe pins, where the picks that read the queues sit. The two register files of
# a queue face each other across a channel that holds its prefetch flops. Pairs stand two
# halos apart, because register files 10 nm apart break the spacing rule on M1 to M3.
set pair_offset [snap_up [expr {$queue_width + $queue_channel}] $site_width]
set pair_pitch [snap_up [expr {$pair_offset + $queue_width + 2 * $macro_halo}] $site_width]
for {set column 0} {$column < 2} {incr column} {
  set x [snap_up [expr {$core_lx + $column * ($slice_width + $column_channel) + $macro_halo}] 0.432]
  foreach number [list $column [expr {$column + 2}]] {
    foreach stream {r s} {
      set low [lindex [instances_of_path $queue_master "u_queue_$stream$number.*low*"] 0]
      set high [lindex [instances_of_path $queue_master "u_queue_$stream$number.*high*"] 0]
      place_macro -macro_name [$low getName] -location [list $x $core_ly] -orientation MY -exact
      place_macro -macro_name [$high getName] -location [list [expr {$x + $pair_offset}] $core_ly] -orientation R0 -exact
      $low setPlacementStatus LOCKED
      $high setPlacementStatus LOCKED
      set x [expr {$x + $pair_pitch}]
    }
  }
}

# Write masks: the 64 wmask pins of each register file share one tie cell in the queue's
# channel. Repair would otherwise give every pin a tie of its own, a thousand cells
# between the queues' pins, so the nets are kept whole.
set block [ord::get_db_block]
set index 0
foreach queue $queues {
  set masks [lmap iterm [$queue getITerms] {
    expr {[string match wmask_in* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }]
  set shared_net [[lindex $masks 0] getNet]
  set tie [odb::dbInst_create $block [[net_driver $shared_net] getMaster] mask_tie_$index]
  set net [odb::dbNet_create $block mask_high_$index]
  [$tie findITerm H] connect $net
  foreach iterm $masks {
    $iterm disconnect
    $iterm connect $net
  }
  set box [$queue getBBox]
  set orientation [$queue getOrient]
  set pin_x [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin] - [[$tie getMaster] getWidth]}]
  $tie setLocation $pin_x [expr {[$box yMin] + round(21.0 * $dbu)}]
  $tie setPlacementStatus PLACED
  set_dont_touch [get_nets mask_high_$index]
  incr index
}
remove_unread_tie $shared_net

# Rows along the north edge stay empty for the ECO's buffers. The blockage is soft because
# the taps in those rows would fail a hard one.
set strip_y [expr {$core_uy - $eco_strip_height}]
set strip [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($strip_y * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
$strip setSoft

# The channel between the slice rows holds only the north slices' repeaters. Without this
# blockage the placer pulls the merge's FIFOs for those slices into it, and their read
# selects then cross a south slice twice.
set channel [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] \
  [expr {round(($south_y + $slice_height) * $dbu)}] [expr {round($core_ux * $dbu)}] [expr {round($north_y * $dbu)}]]
$channel setSoft

# M7 reservation for the chip's routes, and the ECO's column up the east side, which the
# M7 supply straps may cross
set m7 [[ord::get_db_tech] findLayer M7]
set period [expr {$m7_reservation_period * [$m7 getPitch]}]
set reserved [expr {$m7_reserved_tracks * [$m7 getPitch]}]
set top [expr {round($die_uy * $dbu)}]
set right [expr {round($die_ux * $dbu)}]
# The last stripe is cut by the east edge, so that a third of every track count is kept.
for {set x 0} {$x < $right} {incr x $period} {
  odb::dbObstruction_create $block $m7 $x 0 [expr {min($x + $reserved, $right)}] $top
}
set column_left [expr {round(($die_ux - $eco_column_width) * $dbu)}]
if {$column_left % $period < $reserved} {
  error "the ECO column's west edge at [expr {double($column_left) / $dbu}] um cuts a reserved M7 stripe"
}
set column [odb::dbObstruction_create $block $m7 $column_left \
  [expr {round($south_y * $dbu)}] $right $top]
$column setExceptPGNetsObstruction

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage floorplan
report_stage floorplan
