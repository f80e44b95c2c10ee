# ECO revision, first step: the result port moves to the north edge of the east column

source eco/setup.tcl

read_lefs
read_libraries {ss ff}
read_db $base_db
run_hook loaded
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Timing of the base layout at the revision's budgets
set reports [stage_dir pins]
file mkdir $reports
read_spef -corner ss $base_spef
read_spef -corner ff $base_spef
report_checks -path_delay max -corner ss -through [get_ports m_axis_res_*] -group_path_count 5 \
  -fields {slew capacitance fanout} > $reports/base_result_ss.rpt
report_checks -path_delay max -corner ss -through [get_ports s_axis_*] -group_path_count 5 \
  -fields {slew capacitance fanout} > $reports/base_ingest_ss.rpt
report_worst_slack -max -digits 1 > $reports/base_slack.rpt
report_worst_slack -min -digits 1 >> $reports/base_slack.rpt

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [$die yMax]
set die_right [$die xMax]
set m7 [[ord::get_db_tech] findLayer M7]

# Fill goes back once the new cells are placed
remove_fillers

# The east column's M7 blockage opens for the result routes. The stripes that reserve a
# third of M7 for the chip are separate obstructions and stay.
set column_left [expr {$die_right - round($eco_column_width * $dbu)}]
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] == $column_left && [$box xMax] == $die_right} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
if {$opened != 1} {
  error "expected one M7 column blockage at x $column_left, found $opened"
}

# The band's M7 straps in the column run up to the slices' edge, and above it a result net
# can only continue on M7 on the same track. A net on a track over a strap could then never
# reach M7. The straps' tops are cut back to just above the highest M6 straps that they
# feed, with their cuts onto M6, so that the nets can step onto their tracks in the rows
# below the slices. The pair that the base's grid runs on through the slices in the column
# (flow/hje/pdn.tcl) stays whole, with its cuts and pins, and its tracks are not free.
set band_top [tcl::mathfunc::min {*}[lmap slice [instances_of $slice_master] {[$slice getBBox] yMin}]]
set kept_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box xMin] >= $column_left
          && [$box yMax] > $band_top} {
        lappend kept_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set kept_straps [lsort -integer -index 0 -unique $kept_straps]
if {[llength $kept_straps] != 2} {
  error "expected the column's two M7 straps over the slices, found [llength $kept_straps]: $kept_straps"
}
proc in_kept_strap {box} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach strap $::kept_straps {
    if {$centre >= [lindex $strap 0] && $centre <= [lindex $strap 1]} {
      return 1
    }
  }
  return 0
}
puts "kept column straps: [lmap strap $kept_straps {format %.3f-%.3f [expr {[lindex $strap 0] / 1000.0}] [expr {[lindex $strap 1] / 1000.0}]}]"
set m6 [[ord::get_db_tech] findLayer M6]
set m6_top 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] < $band_top && [$box xMax] > $column_left} {
        set m6_top [expr {max($m6_top, [$box yMax])}]
      }
    }
  }
}
set strap_cut [expr {$m6_top + round(0.2 * $dbu)}]
set cut_straps 0
set cut_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box xMin] < $column_left || [$box yMax] <= $strap_cut || [$box yMin] >= $band_top
          || [in_kept_strap $box]} {
        continue
      }
      if {[$box isVia]} {
        # Only the cuts onto M7; the rails' via stacks below stay
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $m7} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend straps $box
      }
    }
    foreach box $vias {
      odb::dbSBox_destroy $box
      incr cut_vias
    }
    foreach box $straps {
      set x_low [$box xMin]
      set y_low [$box yMin]
      set x_high [$box xMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x_low $y_low $x_high $strap_cut STRIPE
      incr cut_straps
    }
  }
}

# The supply pins lie on the M7 straps, so their shapes are cut back the same way. A pin's
# shapes are written again into a new pin, since a shape can't be taken from a pin alone.
set cut_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set touched 0
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $m7 && [$box xMin] >= $column_left && [$box yMax] > $strap_cut
          && [$box yMin] < $band_top && ![in_kept_strap $box]} {
        lset shape 4 $strap_cut
        set touched 1
        incr cut_pins
      }
      lappend shapes $shape
    }
    if {!$touched} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}
puts [format "cut %d M7 straps, %d vias and %d supply pin shapes back to %.3f um in the column" \
  $cut_straps $cut_vias $cut_pins [expr {double($strap_cut) / $dbu}]]

# The column's M7 carries straight runs over the slices with no vias between the band and
# the north edge, so the router takes its full track count there.
set_global_routing_layer_adjustment M7 0

global_route -start_incremental

# Free M7 tracks in the column: a track is free if its wire stays a track clear of every
# reserved stripe. The track next to a stripe is legal but left empty, because the router
# could not reach some pins packed against the stripes.
set pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set period [expr {$m7_reservation_period * $pitch}]
set reserved [expr {$m7_reserved_tracks * $pitch}]
# The tracks between the pair's two straps stay empty too, where a result pin would sit
# between a VSS and a VDD pin
set pair_left [lindex $kept_straps 0 0]
set pair_right [lindex $kept_straps end 1]
set track_offset [expr {round(0.016 * $dbu)}]
set spread_tracks {}
set free_tracks {}
for {set x [expr {$track_offset + $pitch * int(ceil(double($column_left) / $pitch))}]} \
    {$x + $half_width + $spacing <= $die_right} {incr x $pitch} {
  set stripe_left [expr {($x / $period) * $period}]
  if {$x - $half_width - $spacing < $stripe_left + $reserved + $pitch
      || $x + $half_width + $spacing > $stripe_left + $period - $pitch} {
    continue
  }
  lappend spread_tracks $x
  set clear [expr {$x + $half_width + $spacing <= $pair_left - $pitch
                   || $x - $half_width - $spacing >= $pair_right + $pitch}]
  if {$clear} {
    lappend free_tracks $x
  }
}

# Result pins in the order of the pin order file, west to east, spread evenly over the
# free tracks
set order {}
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $file
set ports [get_ports m_axis_res_*]
if {[llength $order] != [llength $ports]} {
  error "the pin order file names [llength $order] pins, the result port has [llength $ports]"
}

# tready runs alone down the column beside the bus, so its pin gets a lane of empty tracks
# on each side, which the repair step keeps empty beside its wires over the slices.
set inputs [lmap port [get_ports -filter "direction == input" m_axis_res_*] {get_full_name $port}]
set lane_tracks [expr {2 * $ready_lane_tracks * [llength $inputs]}]
if {[llength $order] + $lane_tracks + $west_margin_tracks > [llength $free_tracks]} {
  error "[llength $order] result pins, $lane_tracks lane tracks and $west_margin_tracks west tracks for [llength $free_tracks] free M7 tracks"
}
puts "[llength $order] result pins on [llength $free_tracks] free M7 tracks ([llength $spread_tracks] without the column's straps), $lane_tracks kept empty beside tready, $west_margin_tracks at the column's west edge"

# The pins start west_margin_tracks free tracks east of the column's west edge (eco/setup.tcl)
set step [expr {double([llength $free_tracks] - $lane_tracks - $west_margin_tracks) / [llength $order]}]
set index 0
set shift $west_margin_tracks
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set lane [expr {[lsearch -exact $inputs $name] >= 0}]
  if {$lane} {
    incr shift $ready_lane_tracks
  }
  set x [lindex $free_tracks [expr {int($index * $step) + $shift}]]
  if {$lane} {
    incr shift $ready_lane_tracks
  }
  place_pin -pin_name $name -layer $result_pin_layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($die_top) / $dbu}]] -force_to_die_boundary
  set wire [[$bterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr index
}

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

save_stage pins
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef -corner ss $reports/$design.spef
read_spef -corner ff $reports/$design.spef
report_checks -path_delay max -corner ss -through [get_ports m_axis_res_*] -group_path_count 5 \
  -fields {slew capacitance fanout} > $reports/result_ss.rpt
report_checks -path_delay max -corner ss -through [get_ports s_axis_*] -group_path_count 5 \
  -fields {slew capacitance fanout} > $reports/ingest_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_stage pins 1
