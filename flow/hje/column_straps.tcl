# Supply straps in the revision's column over the east slices
#
# The column's M7 blockage keeps the grid's regular pairs out of the column above the band,
# so the east slices' M6 pins beneath it are fed only from the last strap west of the
# column, 50 um away from their east end. One regular pair goes on up through the slices:
# the one nearest the point two thirds of the way from that strap to the end of the pins.
# A strip fed at both ends drops a quarter as much as one fed at one end, so the western
# span, fed at both ends, and the eastern, fed from the pair alone, then drop about alike.
#
# The pair goes in after the routed repair, as metal only, because the base is frozen for
# the revision: with the pair already in the grid at the pdn stage, the repair saw its
# coupling in extraction and resized two hold cells of the base. The pair takes the band
# strap's place, width and cuts, and it lies where the blockage keeps the top's signal
# wires out and over the slices, whose own wiring stays under their M6 pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set die_right [[$block getDieArea] xMax]
set column_left [expr {$die_right - round($eco_column_width * $dbu)}]

# Regular pairs: VSS first, in the free part of every second period of the reservation
# (flow/hje/pdn.tcl)
set period [expr {$m7_reservation_period * 0.064}]
set free_start [expr {$m7_reserved_tracks * 0.064}]
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set first_centre [expr {$free_start + ($period - $free_start - $pair_width + $m7_strap_width) / 2}]
set m7_offset [expr {fmod($first_centre - $core_margin + 4 * $period, $period)}]
set m7_pitch [expr {2 * $period}]
set vdd_offset [expr {$m7_strap_width + $m7_strap_spacing}]

set last_west 0
set column_pairs {}
for {set x [expr {double([$core xMin]) / $dbu + $m7_offset}]} {$x < double($die_right) / $dbu} \
    {set x [expr {$x + $m7_pitch}]} {
  if {($x + $vdd_offset + $m7_strap_width / 2) * $dbu < $column_left} {
    set last_west [expr {$x + $vdd_offset}]
  } elseif {($x - $m7_strap_width / 2) * $dbu > $column_left} {
    lappend column_pairs $x
  }
}

# East end of the slices' M6 supply pins
set pins_east 0
foreach slice [instances_of $slice_master] {
  set transform [$slice getTransform]
  foreach net {VDD VSS} {
    foreach mpin [[[$slice getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          set pins_east [expr {max($pins_east, [$rect xMax])}]
        }
      }
    }
  }
}

set balance [expr {$last_west + (double($pins_east) / $dbu - $last_west) * 2 / 3}]
set pair {}
foreach x $column_pairs {
  set distance [expr {abs($x + $pair_width / 2 - $m7_strap_width / 2 - $balance)}]
  if {$pair eq {} || $distance < [lindex $pair 1]} {
    set pair [list $x $distance]
  }
}
if {$pair eq {}} {
  error "no regular M7 pair in the column"
}
set pair [lindex $pair 0]
puts [format "column pair: VSS at %.3f um, VDD at %.3f um (last strap west of the column at %.3f um,\
  slices' M6 pins end at %.3f um, balance point %.3f um)" $pair [expr {$pair + $vdd_offset}] $last_west \
  [expr {double($pins_east) / $dbu}] $balance]

# M6 shapes of a net that a strap at x crosses: the top's own straps and the slices' pins
proc m6_crossings {net x_low x_high} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
        lappend shapes [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach slice [instances_of $::slice_master] {
    set transform [$slice getTransform]
    foreach mpin [[[$slice getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect xMin] <= $x_low && [$rect xMax] >= $x_high} {
          lappend shapes [list [$rect yMin] [$rect yMax]]
        }
      }
    }
  }
  return [lsort -unique $shapes]
}

# Each strap of the pair: the band's strap runs on up to the top of the grid, with a cut
# array, as the band's own, on every M6 shape of its net that it crosses, and its supply
# pin grows with it
foreach net {VSS VDD} x [list $pair [expr {$pair + $vdd_offset}]] {
  set centre [expr {round($x * $dbu)}]
  set half [expr {round($m7_strap_width * $dbu / 2)}]
  set strap {}
  set via {}
  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box xMin] < $centre && [$box xMax] > $centre} {
          set via_master [$box getBlockVia]
          if {$via_master ne "NULL" && [$via_master getTopLayer] eq $m7} {
            set via $via_master
            lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
      } elseif {[$box getTechLayer] eq $m7 && [$box xMin] == $centre - $half && [$box xMax] == $centre + $half} {
        lappend strap $swire $box
      }
    }
  }
  if {[llength $strap] != 2 || $via eq {}} {
    error "no single band strap of $net with cuts at $x um"
  }
  lassign $strap swire box
  set bottom [$box yMin]
  set band_top [$box yMax]
  set grid_top 0
  foreach other [$swire getWires] {
    if {![$other isVia] && [$other getTechLayer] eq $m7} {
      set grid_top [expr {max($grid_top, [$other yMax])}]
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m7 [expr {$centre - $half}] $bottom [expr {$centre + $half}] $grid_top STRIPE

  set added 0
  foreach shape [m6_crossings $net [expr {$centre - $half}] [expr {$centre + $half}]] {
    set y [expr {([lindex $shape 0] + [lindex $shape 1]) / 2}]
    if {$y <= $band_top || $y >= $grid_top || [lsearch -exact $cuts $y] >= 0} {
      continue
    }
    odb::dbSBox_create $swire $via $centre $y STRIPE
    incr added
  }

  set grown 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    set shapes {}
    set touched 0
    foreach pin_box [$bpin getBoxes] {
      set shape [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {[$pin_box getTechLayer] eq $m7 && [$pin_box xMin] == $centre - $half && [$pin_box xMax] == $centre + $half} {
        lset shape 4 $grid_top
        set touched 1
      }
      lappend shapes $shape
    }
    if {!$touched} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr grown
  }
  if {$grown != 1} {
    error "expected one $net pin on the strap at $x um, found $grown"
  }
  puts [format "column %s strap at %.3f um from %.3f to %.3f um, %d cut arrays added" $net $x \
    [expr {double($bottom) / $dbu}] [expr {double($grid_top) / $dbu}] $added]
}
