# hje_slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tables: M5 straps over each macro tie its M4 supply stripes to the M6 straps. They stop
# short of the pin edge so that the channel keeps its M5 tracks.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master -halo {0 0 0 0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch $table_strap_pitch -offset $table_strap_offset
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

save_stage pdn
report_stage pdn
