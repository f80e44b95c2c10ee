# hje power grid: rails and M5 and M6 straps around the slices, M7 straps over the whole
# engine down onto the slices' M6 pins, supply pins on M7

open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 pairs sit in the middle of the free part of the reservation's period, four periods
# apart. The offset places the first strap's centre line, counted from the core's edge.
set period [expr {$m7_reservation_period * 0.064}]
set free_start [expr {$m7_reserved_tracks * 0.064}]
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set first_centre [expr {$free_start + ($period - $free_start - $pair_width + $m7_strap_width) / 2}]
set m7_offset [expr {fmod($first_centre - $core_margin + 4 * $period, $period)}]
set m7_pitch [expr {4 * $period}]

# Standard cells and the whole engine
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Slices: the M7 straps drop onto their M6 supply pins. The cut pitch keeps the V6 cuts
# 45 nm apart, which the rule deck asks for and the default arrays miss.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Queues: M5 straps over each register file tie its M4 supply stripes to the M6 straps.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells $queue_master -halo {0 0 0 0}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen

save_stage pdn
report_stage pdn
