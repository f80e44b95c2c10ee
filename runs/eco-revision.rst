ECO revision, result port north
===============================

The revision moves the result port (``m_axis_res_*``, 434 pins) from the east edge beside
the band to the north edge over the east column, and tightens the port budgets to 50% on
the ingest ports and 55% on the result port, both directions of each handshake. It runs as
three steps on the base's final top database (``eco/pins.tcl``, ``eco/repair.tcl``,
``eco/final.tcl``, through ``eco/eco.mk``), each saving its database under
``build/hje_eco/``. The base's netlist, clock tree and slice databases stay as they are.
All runs below were made on the base layout of commit f899daf (run 10), at six threads.

Timing of the base at the revision's budgets
--------------------------------------------

Read with the base's SPEF and the revision's constraints, before any change: setup WNS
-28.4 ps, all on ``m_axis_res_tready``. The worst path runs from the pin through the port
buffer and two gates to the enable of ``u_merge.u_gate_skid.u_icg``, a clock gate that the
tree clocks at 231 ps against the registers' mean of 402 ps. The ingest inputs keep
+15.7 ps at 50%, and ``s_axis_*_tready`` +80 ps.

Routing the moved port
----------------------

The first run opened the column's M7 blockage, placed the pins on the free M7 tracks of the
column, destroyed the wires of the 434 port nets and routed them incrementally. Global
routing left an overflow of 4,723 and detailed routing 1,461 violations, all at the foot of
the column just below ``u_slice1`` (y = 71 um)::

    141 at ( 342.90 71.04 ) - ( 343.98 71.21 ): more nets than tracks
    114 at ( 329.85 70.80 ) - ( 330.86 71.21 ): more nets than tracks

The band's M7 supply straps (a pair every 6.144 um, 14 straps in the column) run up to
71.208 um, 72 nm below the slices. Above that edge a net can only go on up M7 on the same
track, so a net whose track lies over a strap can never reach M7. The pins step now cuts the
straps in the column back to 0.2 um above the highest M6 straps they feed (68.2 um), with
their 396 vias above that line and the supply pins' shapes on them, and routes the column
without the 25% derating, since its M7 runs straight over the slices with no vias. That
routed with 0 violations. A later run left one short over ``u_slice3`` between two pins
packed against a reserved stripe, so the track next to each stripe is left empty: 461 free
tracks for 434 pins, and 0 violations in every run since.

Closing the new budgets
-----------------------

Figures at SS from the flow's own extraction after each run, and the sign-off run's where
named:

======================================================== ========= ======== ======== =========
Run                                                      Data      tkeep    tready   TNS (ns)
======================================================== ========= ======== ======== =========
1  pins moved, wires rerouted, no buffer                 -392.6    --       --       -99.7
2  the routed-repair command alone                       -297.7    --       --       -14.1
3  one BUFx12f per output beside its driver, one at the  > -111    -162.0   -177.9   -7.5
   tready pin
4  a second BUFx12f per output in the row channel,       +18.4     -59.8    -86.3    -1.9
   staggered over its rows; the 354 cells that the base
   put beside the east-edge pins moved back beside
   their drivers
5  4, and those 354 cells one size up                    +19.9     -57.6    -87.0    -1.9
6  5, and the band buffer of a driver more than 25 um    +26.7     -51.1    -71.9    -1.6
   west of the column halfway to the column's foot
7  6, with the repair rounds routing for any gain        +26.7     -51.1    -71.9    -1.6
======================================================== ========= ======== ======== =========

In run 1 the outputs were driven by the base's INVx1 and INVx2 cells beside the old east
pins, each now at the end of 250 um of route with 80 fF (slew up to 1.1 ns). The
routed-repair command added 66 buffers and then stopped, since no round could gain enough
over wires that cross the slices, where no cell can stand. Run 3 gave each output a strong
driver. Its data paths still began with 64 um from the flop to the old driver cell at the
east edge, which run 4 moved back beside the flop, and its route up the column was halved
by a repeater in the channel between the slice rows. Run 6 is the layout that
``make signoff`` builds.

The 48 tkeep outputs are copies of ``m_axis_res_tvalid`` and ``out_second``, spread by a
buffer tree near x = 272 um, 30 um west of the column, so they carry about 200 um more
route than the data bits:

::

    u_merge.out_second$_DFFE_PP_/QN           66.4   474.1
    _36480_/Y (INVx2_ASAP7_75t_SL)            20.4   494.5
    rebuffer4522/Y (BUFx3_ASAP7_75t_SL)       38.4   532.9
    rebuffer5710/Y (BUFx6f_ASAP7_75t_SL)      33.9   566.8
    _57987_/Y (BUFx4f_ASAP7_75t_L)            33.9   600.8
    eco_result_band_230_buffer/Y              25.4   626.2
    eco_result_channel_230_buffer/Y          108.5   734.7
    m_axis_res_tkeep[37] (out)                37.6   772.3    required 721.1

``m_axis_res_tready`` has 123 ps from the pin to the clock-gate enables, and the route from
the north edge alone takes about 100 ps through two repeaters. Its clock gates sit high in
the frozen tree, and a registered tready would change the port's cycle behaviour, so the
miss cannot be cured within the ECO's rules. Three attempts that differ in kind (drivers,
repeaters with the paths' cells moved and sized, and repair rounds for any gain) leave it at
-71.9 ps, and tkeep at -51.1 ps; both stand in ``signoff/pending``.

Sign-off of run 6
-----------------

A partial sign-off run (``--only slack,clocks,electrical,frozen,goals,sdc,constrained,
placement``) on run 6::

    PASS  frozen       4 of 4 items passed
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.088308 ns (at least 0), m_axis_res_tready to u_merge.u_gate_out.u_icg/ENA
            fail output_setup/func/SS: -0.062454 ns (at least 0), u_merge.out_second$_DFFE_PP_/QN to m_axis_res_tkeep[35]
    PASS  clocks       16 of 16 items passed
    figures: cells_added=874 cells_removed=0 cells_resized=357 cells_moved=361 nets_rerouted=2036
             eco_cells_changed=1235

Sign-off's extraction reads the two misses 11 to 16 ps worse than the flow's. Setup at TT is
+5.7 ps and at FF +59.5 ps; hold is +3.8 ps at FF. The frozen check finds the ports, the
logic and the clock tree unchanged (no flop added, every clock buffer and gate in place) and
the outline the same. Cells added plus moved come to 1,235, within the bound of 4,868 (a
tenth of the base top's 48,689 placed cells). eqcheck proves the revision's final netlist
equal to the RTL with every compare point decided (``make equiv-eco``), the revision's
floorplan check passes (results north over the column, no M7 blockage left in it, only the
revision's cells in the north rows), and flat timing across the levels reads setup -91.4 ps
at SS (the same two port paths) and hold +4.8 ps at FF.

Unchecked here: the revision's IR drop after the strap cut, its DRC and LVS, and its whole
sign-off, which ``make signoff`` runs (``runs/make-signoff.rst``); its targets script, its
hand-off views and the release.
