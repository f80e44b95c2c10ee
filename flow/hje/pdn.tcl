# hje power grid: rails and M5 and M6 straps around the slices, M7 straps over the whole
# engine down onto the slices' M6 pins, supply pins on M7

open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 pairs sit in the middle of the free part of the reservation's period, in every
# second period. The offset places the first strap's centre line, counted from the core's edge.
set period [expr {$m7_reservation_period * 0.064}]
set free_start [expr {$m7_reserved_tracks * 0.064}]
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set first_centre [expr {$free_start + ($period - $free_start - $pair_width + $m7_strap_width) / 2}]
set m7_offset [expr {fmod($first_centre - $core_margin + 4 * $period, $period)}]
set m7_pitch [expr {2 * $period}]

# Standard cells and the whole engine
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_pitch -offset $m7_offset -starts_with GROUND

# Straps over the slices' pin midline. Sign-off's IR analysis draws a hardened block's current
# at the middle of each of its supply pin shapes, so a slice's current runs along its M6 pins
# from the nearest M7 strap of each rail. A rail with no strap within a micron of the midline
# gets one, or the pair gets one, in the nearest free part of the reservation that holds no strap.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {double([$core_box xMin]) / $dbu}]
set core_ux [expr {double([$core_box xMax]) / $dbu}]
set straps {}
for {set x [expr {$core_lx + $m7_offset}]} {$x < $core_ux} {set x [expr {$x + $m7_pitch}]} {
  lappend straps [list VSS $x] [list VDD [expr {$x + $m7_strap_width + $m7_strap_spacing}]]
}

set midlines {}
foreach slice [instances_of $slice_master] {
  set box [[$slice findITerm VDD] getBBox]
  lappend midlines [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set edge_margin 0.128
set added {}
foreach midline [lsort -real -unique $midlines] {
  set needs {}
  foreach net {VDD VSS} {
    set nearest 1e9
    foreach strap $straps {
      if {[lindex $strap 0] eq $net} {
        set nearest [expr {min($nearest, abs([lindex $strap 1] - $midline))}]
      }
    }
    if {$nearest > 1.0} {
      lappend needs $net
    }
  }
  if {$needs eq {}} {
    continue
  }

  set span [expr {[llength $needs] == 2 ? $pair_width : $m7_strap_width}]
  set best {}
  set first_part [expr {int(floor($midline / $period)) - 3}]
  for {set part $first_part} {$part <= $first_part + 6} {incr part} {
    set low [expr {$part * $period + $free_start + $edge_margin}]
    set high [expr {($part + 1) * $period - $edge_margin}]
    set taken 0
    foreach strap $straps {
      set x [lindex $strap 1]
      if {$x > $low - $m7_strap_width && $x < $high + $m7_strap_width} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    set start [expr {min(max($midline - $span / 2, $low), $high - $span)}]
    set distance [expr {abs($start + $span / 2 - $midline)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }

  set x [expr {[lindex $best 0] + $m7_strap_width / 2}]
  foreach net $needs {
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch [expr {2 * $core_ux}] \
      -offset [expr {$x - $core_lx}] -number_of_straps 1 -nets $net
    lappend straps [list $net $x]
    lappend added [list $net $x]
    puts [format "M7 %s strap at %.3f um for the slices at midline %.3f um" $net $x $midline]
    set x [expr {$x + $m7_strap_width + $m7_strap_spacing}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Slices: the M7 straps drop onto their M6 supply pins. The cut pitch keeps the V6 cuts
# 45 nm apart, which the rule deck asks for and the default arrays miss.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Queues: M5 straps over each register file tie its M4 supply stripes to the M6 straps.
# They are wide for the cuts onto the thin M4 stripes, which held most of a queue's drop.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells $queue_master -halo {0 0 0 0}
add_pdn_stripe -grid queues -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen

# pdngen drops a strap that breaks a spacing rule without an error
foreach strap $added {
  lassign $strap net x
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
          && abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 0.01} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "the M7 $net strap at $x um was not built"
  }
}

save_stage pdn
report_stage pdn
