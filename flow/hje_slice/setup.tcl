# hje_slice settings

# Libraries
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs(ss) [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set macro_libs(ff) $macro_libs(ss)
set macro_libs(tt) $macro_libs(ss)

# Floorplan
set table_master fakeram_256x128
set target_utilization 0.52
set macro_channel 11.88
set core_margin 2.16
set macro_halo 1.08

# The core is sized for the netlist after the scan swap plus what taps, buffering, repair,
# the clock tree and hold padding add later: 17% on the trial netlist, most of it the hold
# buffers at the table inputs.
set expected_growth 0.15

# Routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M5}

# Power grid
set supply_pin_layer M6
set strap_pitch 5.4
set table_strap_pitch 2.7
set table_strap_offset 1.35

# Placement
set place_density 0.62

# Clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold, in ps. Flat timing of the engine reads hold inside a slice a few ps worse than the
# slice alone does, so the slice keeps that much in hand.
set hold_margin 8

# Abstract for the top, from the placed slice with its clock tree, so that the top sees the
# slice's clock latency and one buffer's load on its clock pin
set abstract_stage clock

# Scan
set scan_chains(clk) {0 1 2 3}
set scan_excluded_modules {hje_sync hje_reset_sync}
set scan_excluded_flops {}
set scan_band 5.4
