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

# The slice outline is chosen so that the engine comes out at this width over height, the
# middle of the allowed 1.0 to 1.3, within the tolerance, with the top's band (queues
# included) taken at its size in release 1.0 (69.12 um high under slices 172 um wide).
set engine_aspect 1.15
set engine_aspect_tolerance 0.05
set engine_band_area 23900
# The top's settings that the outline reads (channels, margins, the north strip)
set top_setup flow/hje/setup.tcl

# The core is sized for the netlist after the scan swap plus what taps, port buffers,
# repair, the clock tree and hold padding add later. With the chains stitched by clock
# leaf, the final cells came to 4,605 um2 against 4,134 um2 of synthesized cells with
# their scan twins, 11.4% more (release 1.0, stitched by location: 4,989 um2, 20.7%).
set expected_growth 0.114

# Routing
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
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
set clock_max_skew 20
# A table's clock pin loads about 27 fF, so each pair's clock buffer is the largest tree cell.
set macro_clock_span 30
set macro_clock_cell BUFx12f_ASAP7_75t_L

# Hold, in ps. Flat timing of the engine reads hold inside a slice a few ps worse than the
# slice alone does, so the slice keeps that much in hand.
set hold_margin 8
set hold_drive_cell BUFx6f_ASAP7_75t_L
set hold_pad_cell HB4xp67_ASAP7_75t_L
# Global route's hold repair keeps to the longest delay cells too.
set residue_hold_long_cells 1

# Setup slack that repair aims for before routing (ps). The outline of release 1.1 left the
# compare stage's paths from the window register at +53.1 ps at sign-off, against +60.4 ps
# in release 1.0, with repair aiming at 0.
set repair_setup_margin 60

# Abstract for the top, from the routed slice
set abstract_stage final

# Scan
set scan_chains(clk) {0 1 2 3}
set scan_excluded_modules {hje_sync hje_reset_sync}
set scan_excluded_flops {}
set scan_band 5.4
# Once the tree is built, each chain visits its clock leaves in bands of this height (um).
set scan_leaf_band 10.8
