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
8  6, with the rails' via stacks kept (Grid below)       +22.1     -52.0    -79.7    -1.7
9  8, with tready's input buffer at its track's foot     +17.7     -52.6    -90.2    -1.8
======================================================== ========= ======== ======== =========

Two later runs changed the layout again. Run 8 mended the grid (below) and moved tready to
-79.7 ps and tkeep to -52.0 ps, with the data at +22.1 ps. Run 9 put tready's input buffer
at the foot of its pin's track instead of beside its loads, to halve the route below the
channel repeater; tready fell to -90.2 ps, because the buffer then drives 30 um back west
into the slow gates, so run 9 was not kept and ``make signoff`` builds run 8.

In run 1 the outputs were driven by the base's INVx1 and INVx2 cells beside the old east
pins, each now at the end of 250 um of route with 80 fF (slew up to 1.1 ns). The
routed-repair command added 66 buffers and then stopped, since no round could gain enough
over wires that cross the slices, where no cell can stand. Run 3 gave each output a strong
driver. Its data paths still began with 64 um from the flop to the old driver cell at the
east edge, which run 4 moved back beside the flop, and its route up the column was halved
by a repeater in the channel between the slice rows.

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
miss cannot be cured by the port's own buffers. Three attempts that differ in kind (drivers,
repeaters with the paths' cells moved and sized, and repair rounds for any gain) and a
fourth on tready's own buffers left it at -79.7 ps in run 8 (-103.1 ps by sign-off's
extraction), and tkeep at -52.0 ps (-64.3 ps). Runs 10 to 16 (below) then changed the
logic's layout behind the port, within what the frozen check allows.

Grid of the revision
--------------------

The whole sign-off run of run 6 in ``make signoff`` (below) failed the grid check::

    fail connected/VDD: 64 pins and shapes are cut off: M3 (305.007um, 68.293um) - (305.097um, 68.327um), ...
    fail connected/VSS: 68 pins and shapes are cut off: M3 (304.815um, 68.563um) - (304.905um, 68.597um), ...

and so the IR check could not run (``VDD is not in one piece``). The strap cut had removed
every supply via in the column above 68.2 um, and all 396 of them were the rails' stacks
from M2 to M5, not cuts onto M7 (there are no M6 straps above 68.0 um). Run 8 removes only
vias whose top layer is M7, which there are none of, and a run of the grid, ir and slack
checks on it passed grid (7 of 7) and IR (2 of 2). Its slack at SS read -103.1 ps for tready
and -64.3 ps for tkeep, and tready also missed by 8.9 ps at TT.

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

Whole sign-off of run 8
-----------------------

``signoff run signoff/hje_eco.toml -j 8 --record`` on commit fd81a45 (run 8) ended in 24
minutes with every check but slack passing and slack open on the pending rows::

    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.10314 ns (at least 0), m_axis_res_tready to u_merge.u_gate_out.u_icg/ENA; 9 of 26382 endpoints miss
            fail output_setup/func/SS: -0.064308 ns (at least 0), u_merge.out_second$_DFFE_PP_/QN to m_axis_res_tkeep[35]; 43 of 490 endpoints miss
            fail setup/func/TT: -0.008905 ns (at least 0), m_axis_res_tready to u_merge.u_gate_out.u_icg/ENA; 2 of 26382 endpoints miss
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN hje_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

=============================== ============== ==============
Figure                          Base top       Revision
=============================== ============== ==============
Setup WNS, func, SS             +30.5 ps       -103.1 ps
Hold WNS, FF                    +8.8 ps        +4.0 ps
IR drop VDD / VSS               0.59% / 0.51%  0.83% / 0.85%
Power at TT (workload)          331.2 mW       332.0 mW
Cells added plus moved          --             1,235 (at most 4,868)
=============================== ============== ==============

The worst drop moved to the channel repeaters, 434 BUFx12f cells in 48 um of the row
channel. ``make targets-eco`` then passed on the revision (M7 reservation 33.36%, none of
its tracks crossed by the result routes, SLVT 4.4%, the per-rail drops and the flat skew),
and flat timing of the revision read setup -91.3 ps at SS and hold +5.0 ps at FF.

The slice views that the revision uses are the base's own files, the same paths that the
base's configuration names, rebuilt in ``make signoff`` (sha256, first 16 digits)::

    0190f12301eabc2e  build/hje_slice/abstract/hje_slice.lef
    22436e65def83241  build/hje_slice/abstract/hje_slice_slow.lib
    33a4e72bc63d4312  build/hje_slice/abstract/hje_slice_fast.lib
    3e87a28a82e92853  build/hje_slice/abstract/hje_slice_typical.lib
    dae684ee3932ec0b  build/hje_slice/final/hje_slice.gds

Runs 10 to 16: the copies fanned out in the channel, and tready's own gates
-----------------------------------------------------------------------------

These runs were made at four threads, as ``make`` runs the steps, on the base's final top as
``make signoff`` rebuilt it from commit bcfc118 (the same layout as run 10). Run 8's paths
pointed at the logic behind the port rather than at the port's buffers:

- The 48 tkeep bits and tvalid carry two values (``tkeep[23:0]`` and tvalid are one
  register's output, ``tkeep[47:24]`` another's), yet the base spread them with a buffer
  tree west of the column, so that each copy crossed the band and climbed the column on
  its own, behind three or four buffers of the tree.
- tready's route came down the column to the base's input buffer at x = 273 um, 30 um west
  of the column, and went back east 37 um to the two clock gates (x = 310 um), through the
  original gates placed beside the merge's registers.

The repair step (``eco/repair.tcl``) now does four things more, each a change that the
frozen check's logic rule allows (buffers, sizes and cloned gates):

- Outputs whose value comes, through buffers alone, from one net that eight or more of them
  share are fanned out in the channel: a foot buffer on the shared net below the slices
  under the group's pins, one riser up the column, a fan buffer in the channel for each
  eight outputs, then each output's own channel repeater. The buffers that served one such
  output alone are removed (49), the shared net's driver goes one size up, and the
  register behind it drives only that driver and one buffer for its other loads.
- tready gets a third repeater at the foot of its track below the slices, which drives the
  base input buffer's loads itself (that buffer is removed).
- Each clock gate whose enable tready reaches through at most three gates gets its own copy
  of those gates, placed beside it (two copies for ``u_merge.u_gate_out.u_icg``, two for
  ``u_merge.u_gate_skid.u_icg``). From run 17 on, the copies hang on the channel
  repeater's wire down the column, which passes close by, and the foot repeater keeps the
  original gates alone. The copies' other inputs come from registers 40 um away, each
  through a small buffer beside its register, so that the original paths see no more load.
- tready's two long wires and the two risers get a routing rule of three times the
  spacing on M6 and M7.

Figures at SS from the flow's own extraction (worst path of each kind; TNS of all paths):

========================================================== ======= ======= ======= ========
Run                                                        Data    tkeep   tready  TNS (ns)
========================================================== ======= ======= ======= ========
10  copies fanned (with a trunk buffer beside the shared   --      -87.6   -99.5   -2.67
    net's driver), tready's foot repeater and gate copies
11  10 without the trunk, the driver one size up, the      --      -17.7   -45.7   -0.53
    copies' side inputs buffered, tready's base input
    buffer removed
12  11, and the tvalid port's net split (below); a rule    --      -3.2    -16.9   -0.07
    of twice the width and spacing on the four long wires
13  12, and a second foot repeater for the original gates  --      +28.9   -14.5   -0.03
14  13 with a rule of three times the spacing alone, and   +26.1   +21.2   -11.0   -0.02
    the tvalid register's other loads behind a buffer
15  14, and tready's pin with two empty tracks on each     +24.9   +14.6   -18.4   -0.05
    side, kept by M7 blockages over the north slices
16  14 without the spacing rule                            +22.0   +15.8   -31.6   -0.09
17  14 with the gate copies fed straight from the channel  +8.1    +20.5   +0.6    0
    repeater's wire, the foot repeater keeping the
    original gates alone
18  17 with the foot repeater beside the clock gates       +18.8   +23.5   +1.0    0
========================================================== ======= ======= ======= ========

Run 10's copies took their side inputs straight from the registers, so that tvalid's
register drove a 40 um wire more (134 ps from clock to output), and the trunk buffer added a
stage. In runs 10 and 11 the tvalid port kept the base's buffer as a second driver beside its
new repeater, since that buffer also fed other loads; its 416 ps slew at the pin showed it,
and run 12 moves those loads with their driver onto a net of their own before the repeater
joins the port's net. A sign-off run of slack, frozen and electrical on run 12 (``--only``,
its own ``--out``) read tready at -27.0 ps at SS and tkeep at -2.4 ps, with TT passing, and
the frozen check passing with the gate copies in place (4 of 4).

Variants of run 13 that were not kept: a BUFx16f for the long wires' drivers (the routed
repair sized them back to BUFx12f, -14.2 ps); three times the width (-21.9 ps, the wire's
capacitance rose); the foot repeater beside the clock gates instead of under its track
(-21.6 ps). The final DEF showed that the width rule had not been drawn: the router laid
those M7 wires at the default width (marked TAPER). With the spacing rule alone (run 14)
their neighbours run two tracks away, 128 nm centre to centre, where the bus has them
64 nm apart, though not at the full spacing asked; run 16 shows what that is worth. Run 15
kept tready's wire alone on the north slices (-18.8 ps with the blockages down to
the band), but its wire over the south slices moved a track east, beside another net at
64 nm.

A whole sign-off run on run 14 read tready at -20.3 ps at SS, with tkeep and TT passing;
it failed on the two pending rows that no longer failed (tkeep and TT) and on the record
check, whose figures were still run 8's, and its layout was not committed.

Run 17 takes the foot repeater out of the copies' path: it cost a stage, and the copies
lie beside the wire's lower end anyway. That gained 11.6 ps on the clock-gate enables in
the flow's figures. A sign-off run of slack, frozen and electrical on it read -7.4 ps at SS
on four endpoints (the output and skid gates' enables, the tvalid register and
``skid_second``), TT and tkeep passing, frozen and electrical passing. Run 18 moved the foot
repeater beside the clock gates, which lie closer to the original gates too: the flow read
+1.0 ps, but sign-off read -9.6 ps (the tvalid register), so run 17 is kept. The data bits'
figure fell from +26 to +8 ps in run 17, since the routed repair sized one bit's band and
channel buffers down (BUFx4f); they pass at sign-off.

The tvalid register's input path carries three cells that the base's hold repair added
for tready's short route at the east edge (``hold16689``, ``hold19332``, ``hold20018``,
since sized up by the routed repair). With the pin north, that input has 77 ps of hold
slack at FF in run 17 (the flow's figures, with the 10 ps port margin), so the cells could
go; that was not tried, and it would not reach the clock gates' enables.

The tkeep figures move by up to 20 ps between runs that change only tready's side, since
the risers and the fans' routes change with them. Sign-off's slack check reads the long
single wires about 10 ps slower a segment than the flow does: the parasitics agree within
5% (tready's riser: 14.9 fF, 11.7 of them coupling, and 1,723 ohm in sign-off's
extraction; 15.7 fF, 11.3 and 1,715 ohm in the flow's), so the difference lies in how the
coupling counts in the delay.

Whole sign-off of run 14
------------------------

``signoff run signoff/hje_eco.toml -j 8 --record`` on commit d123cb3 (run 17) ended in 26
minutes with every check but slack passing and slack open on the pending row::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.00744 ns (at least 0), m_axis_res_tready to u_merge.u_gate_out.u_icg/ENA; 4 of 26382 endpoints miss, by 0.02521 ns in all
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN hje_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

=============================== ============== ============== ==============
Figure                          Base top       Run 8          Run 17
=============================== ============== ============== ==============
Setup WNS, func, SS             +30.5 ps       -103.1 ps      -7.4 ps
Output setup, func, SS          --             -64.3 ps       +8.6 ps
Setup WNS, func, TT             --             -8.9 ps        +72.6 ps
Hold WNS, FF                    +8.8 ps        +4.0 ps        +3.6 ps
IR drop VDD / VSS               0.59% / 0.51%  0.83% / 0.85%  0.84% / 0.85%
Power at TT (workload)          331.2 mW       332.0 mW       332.0 mW
Cells added / removed           --             874 / 0        873 / 50
Cells moved / resized           --             361 / 357      363 / 766
Nets rerouted                   --             2,036          2,303
Cells added plus moved          --             1,235          1,236 (at most 4,868)
=============================== ============== ============== ==============

The frozen check finds the ports, the logic, the clock tree and the outline unchanged
(0 changes each): the gate copies pass as cloned gates, no flop is added, and every clock
buffer and clock gate stays as placed. The routing check notes that the nets with the
spacing rule were held to the LEF's spacing, not to the rule's. ``make equiv-eco`` proved
the final netlist equal to the RTL (EQUIVALENT, 3,659 compare points, none open, 12 s),
``make check-floorplan-eco`` and ``make targets-eco`` passed (SLVT 5.1%, M7 reservation
33.36% with none of its tracks crossed, drop summed per rail 6.77 mV VDD and 6.26 mV VSS),
and ``make flat-timing-eco`` read setup -31.8 ps at SS on ``tdata[239]`` and hold +4.5 ps at
FF. Flat timing counts the port budgets from the mean clock arrival over the slices'
registers too (336.0 ps against the top's 369.5, ``targets-eco``), so it asks for the
outputs about 35 to 40 ps sooner than the top-level run, at which they pass by 8.6 ps; it
stays in ``signoff/pending``.

Runs 19 to 22: lanes for the long wires, SLVT repeaters, inverters beside their registers
------------------------------------------------------------------------------------------

These runs were made at four threads on the base's final top as ``make`` rebuilds it (the
same layout as before, final DEFs byte for byte). Run 17's miss read differently in the two
extractions, so we timed its layout in the flow's own session with sign-off's SS parasitics
read in place of the flow's (a probe, not committed): -9.3 ps against the flow's +1.0. The
two agree on each net's total capacitance within 5%, but tready's two long wires
(``eco_result_channel_433_net`` from the pin buffer to the channel repeater, 122 um, and
``eco_result_foot_433_net`` from there down to the band, 149 um) carry 11.6 and 13.2 fF of
coupling out of 15.1 and 19.0 fF, almost all of it to the two bus wires two tracks away
(``tkeep[0]`` and ``tkeep[20]``, 5.7 fF each), and sign-off's parasitics put that coupling
on a few nodes near the wires' far ends. The wires' own delays were 20.6 and 27.7 ps there,
against 14.7 and 21.6 ps in the flow's. Halving the coupling on those two nets alone moved
the path from -9.3 to +12.7 ps, so the coupling, not the drivers, was the lever. Bigger
drivers, inverter pairs in place of the two BUFx12f and other sizes of the gate copies
were all tried in the same session and gained nothing.

Run 19 gives tready's two wires a lane. ``eco/pins.tcl`` leaves four free tracks empty on
each side of tready's pin, and ``eco/repair.tcl`` routes everything once, puts M7
blockages on the four tracks beside each of tready's M7 runs longer than 20 um (outside
the spacing rule's own reach), destroys the wires of the nets that cross them (13 to 18
nets), routes those again and removes the blockages at the end. Three simpler forms failed
first and are not kept:

- a spacing rule nine times the M7 spacing on the two nets: the north wire kept its lane,
  but the riser had no such gap below the channel and went round by the column's east
  edge (46 um of M6): -31.8 ps in the flow;
- blockages beside the pin's track from the start: the router laid both wires a few
  tracks away, beside bus wires at 64 nm: -22.8 ps;
- the same with the buffers placed so that their pins sat on the lanes: the router still
  took other tracks: -20.8 ps.

Routed first and cleared after, the two wires keep their tracks (x = 302.800 um) and lose
their coupling (11.0 and 15.4 fF in all, about 1 fF of it coupling).

Flat timing counts the port budgets from the mean clock arrival over the slices'
registers too, about 33 ps before the top's own, and read the outputs at -17.9 ps in run
19. Run 20 makes the new buffers and the gate copies SLVT and has the routed repair aim at
10 ps of setup slack (an optional argument of the tool layer's repair hook; the base calls
it without). With SLVT alone the flow read +0.7 ps, since the repair stops at zero and had
left one gate copy and some of the base's gates behind the foot repeater at LVT. One output
was then still short in flat timing, ``tdata[205]`` at -4.9 ps: its register drove a 36 um
wire to the inverter after it, which the base had placed by the old east pins (116 ps from
clock to output). Run 21 moves each such inverter that drives only its port (45 of them,
10 um or more from their register) beside the register, with the band buffer beside it.

Run 21's whole sign-off (``--record``) failed on IR drop: 1.12% on VDD and 1.15% on VSS,
over the top's 1%, at the data outputs' channel repeaters. Some 400 of them share 48 um of
the channel, and in SLVT their power there rose from 0.50 to 0.65 mW. A run of power and
IR on run 17's layout, rebuilt from commit 4035503 in a separate work tree, read 0.84% and
0.85% as before, so the rise was the SLVT repeaters'. It also failed levels, since no run
of the slice's own had judged the slice GDS in that build folder. Run 22 keeps the data
outputs' channel repeaters LVT (the data outputs had 60 ps of margin in the flow), gives the
two fanned groups' risers lanes as well, since the tkeep paths behind them were then the
closest in flat timing (-7.5 ps in a trial without their lanes), and clears the lanes in
rounds until no lane holds a foreign wire. The routed repair leaves the lanes' nets and
their cells alone: in one trial it had routed tready's riser again 18 tracks east of its
lane.

Figures at SS (the flow's extraction, then trial sign-off runs of some checks, each with
its own ``--out``, and ``make flat-timing-eco`` on the same layout):

========================================================== ======= ======= ======= ======== ======== =========
Run                                                        tready  Data    tkeep   Sign-off Flat     Added +
                                                                                   setup    setup    moved
========================================================== ======= ======= ======= ======== ======== =========
17  as committed before                                    +0.6    +8.1    +20.5   -7.4     -31.8    1,236
19  lane for tready's two wires                            +7.6    +23.4   +22.3   +13.4    -17.9    1,152
20  19, SLVT buffers and copies, repair aims at 10 ps      +11.2   +35.3   +45.3   +17.5    -4.9     --
21  20, inverters beside their registers                   +10.9   +61.1   +41.9   +16.5    +1.7     1,202
22  21, LVT data repeaters in the channel, risers' lanes   +8.2    +51.0   +45.2   +15.4    +5.6     1,199
========================================================== ======= ======= ======= ======== ======== =========

The sign-off column is the worst of setup and output setup at SS. Run 19's is its output
setup (tready read +15.1 ps); from run 20 on the worst path runs from tready, into the skid
gate's enable or through the base's gates behind the foot repeater. Hold at FF read
+4.2, +3.6, +4.2 and +4.1 ps in the four trial runs, and run 22 read IR drop 0.86% on VDD
and 0.88% on VSS and 135.2 mW. Every trial run passed the frozen check (0 changes in
ports, logic, clock tree and outline). The SLVT share is 5.9% in runs 20 and 21 and 5.2% in
run 22.

Power read 135.2 mW in run 22's whole sign-off, where run 17's read 332.0 mW. That run, like
the trial runs, had no run of the slice's own in the same build folder (the levels check
failed on it), and the power check then counts the slices at what Liberty states for
them, nothing. With the slice's run present, as in ``make signoff``, the base top reads
331.2 mW as before. A ``--only power --record`` run on the base top without the slice's
run had meanwhile written 134.3 mW into ``runs/signoff.csv``, which the record check of
``make signoff`` on db6d0cd then failed (``make-signoff.rst``); the power figures of both
tops were written again from runs with the slice's run present.

Release 1.1: the revision made again on the new base
-----------------------------------------------------

The same ``eco/`` steps ran on release 1.1's base top (356.50 × 299.16 um, 41,507
placed cells, so at most 4,150 cells added or moved). Three changes were needed, each from
a failing run (runs record Scan chain hold, builds A to L):

- The revision copies the gates between tready and the two clock gates' enables. The
  base's hold repair had put delay cells on tready's paths (an HB3xp67 on its input net
  in build A, 78 ps at SS), and the copies took them along: the copies now pass delay
  cells as they pass buffers, and the foot repeater also drops the base's delay cells at
  tready's input and the base's hold cells further on, up to the registers and clock
  gates that tready reaches (five in this base). In the base tready's pin lay beside
  those registers; here its route down the column comes on top.
- The column is 54.144 um wide (519 free M7 tracks; release 1.0: 48 um, 461), and the
  pins start 24 free tracks east of its west edge. Release 1.1's bases left the lanes'
  displaced neighbours without a track there and beside the risers, and the routes ended
  with shorts (builds C to E and J).
- The routed repair takes the result outputs 40 ps tighter than their budget, for the
  reference that flat timing takes from the slices' registers too (build H: flat timing
  -22.8 ps on ``tdata[101]``).

- The data outputs' channel repeaters are BUFx6f instead of BUFx12f: with the column 6 um
  wider, BUFx12f there took the static drop to 1.01% on VDD and 1.05% on VSS.

Whole sign-off with ``--record`` of the revision on release 1.1's base (commit 856a912's
layout): SIGNOFF PASS, 30 checks. Figures against release 1.0's run 22:

================================ ====================== ======================
Figure                           Release 1.1            Release 1.0
================================ ====================== ======================
Setup at SS                      +9.6 ps                +15.4 ps
Hold at FF                       +7.1 ps                +4.1 ps
Shift setup at SS                +4,297.6 ps            +4,262.2 ps
Worst path                       tready to
                                 ``u_counters.beat_q``
IR drop, VDD and VSS             0.84%, 0.87%           0.86%, 0.88%
Power at TT                      332.41 mW              332.04 mW
Cells added, moved               849, 373 (1,222)       845, 354 (1,199)
Bound on added plus moved        4,150                  4,868
Removed, resized                 55, 322                50, 318
Nets rerouted                    2,082                  2,026
Frozen: ports, logic, tree,      0 changes              0 changes
outline
SLVT share of the top            5.9%                   5.2%
Flat timing, setup SS / hold FF  +12.5 / +7.9 ps        +5.6 / +4.6 ps
================================ ====================== ======================

Setup at SS is 5.8 ps below release 1.0's, 0.8 ps more than the 5 ps that release 1.1
aimed to keep; the revision's routed repair aimed at 10 ps of setup, and sign-off read
0.4 ps under it on tready's path into the beat counter.

The routed repair now aims at 16 ps (commit d840449, ``release-1.1-aims.rst``, R1).
Whole sign-off with ``--record`` of that revision on the same base: SIGNOFF PASS, 30
checks.

================================ ====================== ======================
Figure                           Aim 16 ps              Aim 10 ps (above)
================================ ====================== ======================
Setup at SS                      +18.4 ps               +9.6 ps
Hold at FF                       +7.1 ps                +7.1 ps
Shift setup at SS                +4,297.6 ps            +4,297.6 ps
Worst path                       tready to              tready to
                                 ``u_counters.beat_q``  ``u_counters.beat_q``
Setup at TT                      +92.3 ps               +90.0 ps
IR drop, VDD and VSS             0.84%, 0.87%           0.84%, 0.87%
Power at TT                      332.41 mW              332.41 mW
Cells added, moved               856, 373 (1,229)       849, 373 (1,222)
Removed, resized                 55, 325                55, 322
Nets rerouted                    2,086                  2,082
Frozen: ports, logic, tree,      0 changes              0 changes
outline
SLVT share of the top            6.0%                   5.9%
Flat timing, setup SS / hold FF  +17.2 / +7.9 ps        +12.5 / +7.9 ps
================================ ====================== ======================

``make equiv-eco`` (EQUIVALENT), ``check-floorplan-eco``, ``flat-timing-eco`` (FLAT PASS)
and ``targets-eco`` (all targets passed) passed on it.
