# hje settings

# Libraries
set slice_views $build_root/hje_slice/abstract
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $slice_views/hje_slice.lef]
set macro_libs(ss) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_slow.lib]
set macro_libs(ff) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_fast.lib]
set macro_libs(tt) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_typical.lib]

# Floorplan
set slice_master hje_slice
set queue_master fakeregfile_64x64
set core_margin 2.16
# The north slices' pins face the channel between the rows, which also holds their
# repeaters. The columns need no channel, since no slice pin faces it, and a wide one
# draws the merge and the north slices' buses off M7 into it.
set row_channel 10.8
set column_channel 2.16
# The channel between a queue's two register files carries the nets of about 290 signal
# pins, which leave it on M3 and M5.
set queue_channel 8.64
set eco_strip_height 5.4
set macro_halo 1.08

# The band is sized so that the top's cells fill its rows to this share once taps, buffering,
# repair, the tree and hold cells are in (35% over the scan netlist on the last trial). It
# is looser than the slice because the band carries the ingest buses, the records of all
# four slices and the result bus across its length.
set band_utilization 0.45
set expected_growth 0.35

# Routing
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# A third of the M7 tracks is blocked for the chip's own routes, in stripes of 16 tracks
# every 48 over the whole engine. The ECO's result bus keeps a column of M7 free up the
# east side, wide enough for 434 wires on the remaining two thirds of the tracks.
set m7_reserved_tracks 16
set m7_reservation_period 48
# The die's east edge lies this far into a reserved M7 stripe, as in release 1.0 (where the
# engine's width gave it). The column and its free tracks then have release 1.0's layout
# against the east edge: 461 free tracks, the first 0.272 um east of a stripe. At release
# 1.1's slice width the east edge otherwise lay 2.256 um past a stripe's start, the
# column's west edge cut a stripe, 452 tracks were free, and the revision's routes ended
# with shorts in the column. The floorplan widens the east core margin to get it.
set east_edge_in_stripe 0.144
# The column is two reservation periods wider than release 1.0's 48 um. Release 1.0's
# column had 461 free tracks for the 434 result wires, eight tracks of tready's lane and
# the lanes that the revision keeps beside tready's wires and the fanned groups' risers.
# With 19 tracks to spare, the revision's routes closed on release 1.0's base but ended
# with shorts beside the lanes on release 1.1's (the neighbours pushed out of a lane found
# no free track). This column has 519 free tracks. Four periods (577 tracks) took so much
# M7 over the east slices that the top's hold and SLVT cells rose by a fifth and doubled.
set eco_column_width 54.144
set east_strip_width 0

# Power grid
set supply_pin_layer M7
set strap_pitch 5.4
# M5 at half the M6 pitch, so that the short row segments between the queue macros reach
# a strap of each rail
set m5_strap_pitch 2.7
set m7_strap_width 0.544
set m7_strap_spacing 0.4
# One pair in the revision's column over the east slices, added after the routed repair
set late_straps_script flow/hje/column_straps.tcl

# Placement
set place_density 0.60

# Clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
# Each queue's four clock pins (25 fF each) share one buffer. Pins of the next queue lie
# 21 um away, outside the span.
set macro_clock_span 10
set macro_clock_cell BUFx12f_ASAP7_75t_L
# Fed two stages above the register leaves, the queues are clocked about 30 ps ahead of
# their registers. Each register file input needs 50 ps of hold, and the write paths
# have over 150 ps of setup to spare, so this saves hold cells between the queues' pins.
set macro_clock_levels 2

# Hold, in ps
set hold_margin 4
# Flat timing of the engine takes the port budgets' reference from all registers, the
# slices' included, which sit earlier in the tree than the top's. At FF that put the
# reference 8.4 ps earlier than the top's own analysis does, and a scan input missed hold
# by 2.7 ps. The ECO therefore repairs hold on the core clock's inputs with this margin.
set port_hold_margin 10
set port_hold_inputs {s_axis_* m_axis_res_* scan_in[20:1]}
set hold_drive_cell BUFx6f_ASAP7_75t_L
set hold_pad_cell HB4xp67_ASAP7_75t_L
# Hold repair before routing keeps to the longest delay cells, as in the slice, except on
# m_axis_res_tready's paths, whose hold the routed repair mends with every delay cell. A
# long cell there (HB3xp67, 78 ps at SS) landed on tready's net in a trial and took the
# revision's tready paths 17 to 38 ps short of setup.
set residue_hold_long_cells 1
set late_hold_inputs {m_axis_res_tready}

# Setup slack that repair aims for before routing (ps). Aiming at 0, trials of release 1.1
# ended at +4.4 to +21.8 ps in the flow's own final timing, against +22.1 ps in release 1.0.
set repair_setup_margin 30

# Slew limit for the routed repair (ps). Sign-off read 326.6 ps at one repair buffer's
# input (rebuffer3889/A, at the end of 50 fF of wire from the row channel down to the
# band) against the limit of 320 ps, where the flow's own extraction read 280 ps: 16%
# more on that long wire. Other pins near 300 ps read alike in both.
set routed_max_slew_ps 275

# Scan: chain 0 on pclk, chains 1 to 4 on clk; chains 5 to 20 run through the slices.
set scan_chains(pclk) {0}
set scan_chains(clk) {1 2 3 4}
set scan_excluded_modules {hje_sync hje_reset_sync}
set scan_excluded_flops {u_reset_core.* u_apb.u_reset_sync.* *.u_sync_*}
set scan_band 5.4
# Once the tree is built, each chain visits its clock leaves in bands of this height (um).
set scan_leaf_band 10.8

# Views for the chip
set abstract_stage final
