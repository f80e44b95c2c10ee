# gatesyn script for one level at the slow corner; make passes its settings as a dict in argv

set top [dict get $argv top]
set out [dict get $argv out]
file mkdir $out
set_thread_count [dict get $argv threads]

# Libraries: LVT first, since the first Vt gives the flops and clock buffers, then SLVT,
# then the macros and hardened blocks
read_liberty {*}[dict get $argv libs]
read_lef {*}[dict get $argv lefs]

# Flops without a scan twin, latches, scan flops (swapped in after the floorplan), clock
# gates (only those the RTL instantiates), and the kit's weak sizes
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# Registers keep their names and values, so that scan, equivalence and the RTL check find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Sources
set options [list -top $top]
foreach box [dict get $argv blackboxes] {
  lappend options -blackbox $box
}
if {[dict exists $argv defines]} {
  foreach define [dict get $argv defines] {
    lappend options -define $define
  }
}
read_rtl {*}$options {*}[dict get $argv files]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
