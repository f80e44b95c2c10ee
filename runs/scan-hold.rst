Scan chain hold: diagnosis and the stitch by clock leaf (release 1.1)
=====================================================================

Release 1.0 spent 42,904 cells on hold repair, 7,476 of each slice's 8,211 and 8,116 of
the top's 10,060 on scan shift links (a flop's QN straight into the next flop's SI). This
record gives the cause from the timing reports, the change to the flow, and the runs that
decided it.

Diagnosis on the release 1.0 layouts
------------------------------------

How it was read. The clock stage now saves its database after the tree and setup repair,
just before hold repair, as the stage ``tree`` (``flow/*/clock.tcl``). The release 1.0
databases of the repair stage were taken through that stage unchanged (the clock stage's
summaries equal release 1.0's: 30,706 slice cells, 48,232 top cells), and
``make scan-links SCAN_LINKS_CHAINS_STAGE=place`` then read every chain link in shift mode
at FF, with the level's shift constraints, once with the 5% derates and once without them
(``scripts/scan_links.tcl``, summarised by ``scripts/scan_links.py``). A link is short when
its hold slack is under the flow's hold margin (8 ps in the slice, 4 ps at the top), as
repair judges it. Skew is the launch clock's arrival less the capture clock's, both as the
timer takes them for hold (early launch, late capture), plus the reconvergence credit.

Slice, 7,806 links (release 1.0, before hold repair):

====================== ======= ======= ======== ===============================================
Clock pins share       Links   Short   Short by Skew in ps: min / p10 / median / p90 / max
====================== ======= ======= ======== ===============================================
the same leaf net      1,831   0       0 ps     -2.1 / -0.7 / -0.2 / 0.0 / +2.5
one clock gate         102     0       0 ps     -9.7 / -5.8 / -4.0 / -1.6 / -0.3
neither                5,873   4,552   23,546   -25.1 / -17.0 / -13.7 / -8.1 / +1.9
====================== ======= ======= ======== ===============================================

Top, 12,171 links:

====================== ======= ======= ======== ===============================================
Clock pins share       Links   Short   Short by Skew in ps: min / p10 / median / p90 / max
====================== ======= ======= ======== ===============================================
the same leaf net      4,167   0       0 ps     -2.1 / -0.7 / -0.2 / 0.0 / +1.2
one clock gate         403     0       0 ps     -10.4 / -5.8 / -3.6 / -2.3 / +0.3
neither                7,601   2,491   6,760    -30.7 / -15.8 / -11.1 / -5.9 / -1.5
====================== ======= ======= ======== ===============================================

Of the skew between different leaves, the derates make most: taken off, the median of
those links is -4.8 ps in the slice and -4.0 ps at the top, and the on-chip variation
part is -9.5 ps and -7.5 ps (up to -10.3 and -19.5). With the derates off only 66 slice
links and 2 top links would be short.

Worst slice link, ``emit_entry_half[0][60]`` into ``pointer[0][122][0]`` (different
leaves):

- launch clock arrival 119.6 ps (early derate; 125.9 without), capture clock arrival
  148.5 ps (late derate; 141.4 without), reconvergence credit 4.4 ps;
- clock-to-QN 31.1 ps, wire 0.1 ps (no cell on the way);
- hold requirement: library hold time 6.8 ps, uncertainty 8.0 ps, the flow's margin 8.0 ps;
- slack -8.0 ps in sign-off's terms, -16.0 ps against the flow's margin.

A typical short slice link (the median of the short ones),
``g_match_bank[2].g_entry[1].entry[145]`` into ``g_entry[0].entry[146]``: launch 117.6 ps,
capture 138.5 ps, credit 4.4 ps, clock-to-QN 32.9 ps, wire 0.2 ps, hold time 5.8 ps,
uncertainty 8.0 ps, margin 8.0 ps; slack +2.8 ps, -5.2 ps against the margin.

Worst top link, ``u_pick3.s_watermark_valid_q`` into ``u_counters.probes_q[3]``: launch
213.0 ps (224.2 without derate), capture 246.3 ps (234.5), credit 5.4 ps, clock-to-QN
29.8 ps, wire 0.1 ps, hold time 6.1 ps, uncertainty 8.0 ps, margin 4.0 ps; slack
-12.1 ps, -16.1 ps against the margin.

Over all links the clock-to-QN has a median of 31.5 ps (26.3 to 66.6) and the library hold
time one of 6.3 ps, so a link has about 31.5 - 6.3 - 8 - 8 = 9 ps for skew in the slice
and 13 ps at the top.

Cause. The chains were stitched by location at placement, before the tree existed, so
three links in four joined flops on different clock leaves (5,873 of 7,806 in the slice,
7,601 of 12,171 at the top). Between leaves the hold check sees the tree's skew between
branches (median -4.8 ps) and the derates on the two unshared branches (median -9.5 ps),
about -14 ps, against the 9 ps that clock-to-output leaves. Links within one leaf, whose
clock paths are shared up to the leaf buffer, never missed (skew within 2.5 ps, least
slack +14.4 ps). The missing logic delay was never the cause: clock-to-output alone meets
hold with room where the clocks are shared.

The fix
-------

The flow stitches the chains again in the clock stage, right after the tree is built
(``restitch_scan_chains`` in ``flow/lib/scan_chains.tcl``):

- The flops of each clock leaf net stay together, in nearest-neighbour order.
- The leaves are dealt to the chains from west to east in equal numbers of flops (a leaf
  at a chain's end may be split), and each chain visits its leaves in bands as a U, as
  the placement stitch does, so that it starts and ends near the ports.
- Each chain keeps its number, its scan_in net and its scan_out port (or the port's
  buffer). Repeaters that the first stitch left driving nothing are removed, and
  ``repair_design`` buffers the new links.
- Hold repair of the clock stage uses only HB3xp67 and HB4xp67, the delay cells with the
  most delay per area, and no buffers (``repair_hold`` in ``flow/lib/common.tcl``).

No lock-up latch was needed. The links that still cross leaves are one per leaf and per
chain end.

After the fix (the build of release 1.1, ``make scan-links``), before hold repair:

========= ====================== ======= ======= ========= =====================================
Level     Clock pins share       Links   Short   Short by  Skew in ps: min / median / max
========= ====================== ======= ======= ========= =====================================
slice     the same leaf net      7,425   0       0 ps      -4.8 / -0.4 / +4.2
slice     one clock gate         7       0       0 ps      -8.7 / -2.9 / +1.2
slice     neither                374     212     1,038 ps  -23.6 / -13.2 / -0.3
top       the same leaf net      11,567  0       0 ps      -4.9 / -0.3 / +4.8
top       one clock gate         27      0       0 ps      -5.7 / -3.2 / +0.1
top       neither                577     50      81 ps     -38.6 / -9.8 / +5.9
========= ====================== ======= ======= ========= =====================================

The links that still cross leaves are one for each leaf that a chain enters, and they
miss as before (median -13.2 ps in the slice), but there are 374 of them where there
were 5,873. Their short total falls from 23,546 ps to 1,038 ps in the slice and from
6,760 ps to 81 ps at the top.

Runs
----

The trials T1 to T3 took release 1.0's repair-stage databases of both levels (release
1.0's outline) through the clock stage and on to the final stage in scratch folders
under ``/var/cache``, one change at a time; the builds A to H ran ``make`` in the
project's build folder, on the new slice outline from T4 on. Hold cells are counted by
``scripts/cell_classes.py`` at the final stage and split by the endpoints they feed:
scan inputs (SI) and the rest (functional). Setup is the flow's own final figure at SS.
Release 1.0 had 7,476 SI and 735 functional hold cells in the slice, 8,116 and 1,944 at
the top.

===== ============================================ ====================== ====================== =====================
Run   Change                                       Slice: cells, hold     Top: cells, hold       Decided
                                                   (SI / functional),     (SI / functional),
                                                   setup                  setup
===== ============================================ ====================== ====================== =====================
T1    chains stitched again by clock leaf, hold    27,061, 1,405          45,143, 2,432          the stitch alone
      repair as in release 1.0                     (521 / 884), +57.6     (519 / 1,913), +37.2   meets the SI aim;
                                                                                                 functional slice
                                                                                                 +20%
T2    T1, hold repair limited to HB3xp67/HB4xp67   26,767, 1,114          44,888, 2,211          buffers took most
      (buffers allowed) at every stage             (336 / 778), +52.9     (450 / 1,761), +15.3   ends (BUFx2, 14 ps)
T3    T1, HB3xp67/HB4xp67 alone before routing     26,728, 1,075          44,687, 1,961          kept for the clock
      (buffers barred), every cell after           (291 / 784), +48.5     (372 / 1,589), +19.4   stage
T4    T3 and the slice outline searched for 52%    26,676 at 52.0%,       not run                outline kept
      at the final stage (core 170.21 x 101.52)    +47.3
A     T4 for both levels, the revision rebuilt     26,676                 45,014, +32.3          revision: tready
                                                                                                 -16.8 ps (below)
B     global route's hold repair with every cell   26,662, 1,110          45,309, 2,550          slice sign-off
      again                                        (298 / 812), +46.7     (422 / 2,128), +19.9   setup +53.1 ps
C     slice repair aims at 60 ps of setup,         26,768 at 52.3%,       45,020, +19.0          revision: cut
      global route's repair in the slice with      1,097 (299 / 798),                            shorts, -149 ps
      HB3xp67/HB4xp67 again                        +98.8
D     revision's copies and foot repeater pass     same as C              44,647, +34.5          revision: shorts
      the base's delay cells; column 50.112 um                                                   on the column's
                                                                                                 west tracks
E     east edge 0.144 um into a stripe (356.496    same as C              45,696, +21.0          revision: 42
      um), column 48 um (461 free tracks)                                                        shorts beside lanes
F     E with the column 54.144 um and the core     same as C              48,613 (5,676 taps),   routes clean; 1,600
      6.144 um wider east of the slices                                   +45.3                  more taps, dropped
G     column 54.144 um to the west, no strip       same as C              45,325, 2,678          routes clean,
      (519 free tracks)                                                   (421 / 2,257), +21.8   revision +16.3 ps;
                                                                                                 functional +16%
H     top: HB3xp67/HB4xp67 at global route too,    same as C              45,372, 2,506          revision +13.1 ps;
      tready's hold left to the routed repair,                            (443 / 2,063), +31.4   sign-off: one slew
      repair aims at 30 ps; the revision removes                                                 326.6 ps (320)
      the base's hold cells at tready's input
I     H, the top's routed repair holds slews       same as C              45,520, 2,507          revision +10.9 ps,
      under 300 ps; the revision repairs its                              (443 / 2,064), +31.4   flat +13.8 ps; the
      outputs 40 ps tighter for flat timing                                                      slew stays (326.6)
J     I with the slew limit at 275 ps              same as C              45,583, +31.4          revision: shorts at
                                                                                                 the column's west
                                                                                                 edge and by a riser
K     J, column 60.288 um (577 free tracks), the   same as C              45,783, 2,918          routes clean; top's
      revision's pins 24 free tracks in from the                          (397 / 2,521), +32.7   functional hold
      column's west edge, and the base's hold                                                    +30%, SLVT 9.9%
      cells behind tready removed
L     K with the 54.144 um column again            same as C              45,583, 2,507          release 1.1
                                                                          (443 / 2,064), +31.4   (revision +13.5 ps,
                                                                                                 clean routes)
===== ============================================ ====================== ====================== =====================

Notes on the runs:

- T2 and T3. With the delay cells limited to HB3xp67 and HB4xp67, repair still took
  BUFx2 for most ends while buffers were allowed (995 BUFx2 at the top), so buffers are
  barred while the clock stage repairs hold.
- A. The revision missed setup by 16.8 ps on tready: global route's hold repair had put
  an HB3xp67 (78 ps at SS) on tready's input net, and the revision copies the gates
  between tready and the clock gates' enables, so the copy carried it too.
- B. The slice's sign-off setup at SS fell to +53.1 ps (release 1.0: +60.4 ps) on the
  compare stage's paths from the window register; repair aiming at 60 ps (run C) took it
  to +104.5 ps at sign-off.
- C. On the 355.536 um engine, the 48 um column's west edge cut a reserved M7 stripe,
  452 tracks were free, and the revision's routes ended with cut shorts on the column's
  first free track (-149 ps after the routed repair, whose rounds were undone).
- D, E. A 50.112 um column (478 free tracks) left shorts between tkeep nets over the
  north slice on the column's west tracks. With the die's east edge 0.144 um into a
  reserved stripe, as in release 1.0, the 48 um column had release 1.0's 461 free tracks
  and stripe layout, and the routes still ended with 42 shorts and spacing faults beside
  the lanes that the revision blocks around tready's wires and the risers (the nets
  pushed out of a lane found no free track; some dropped to M6 inside ``u_slice1``).
  Release 1.0's column had 19 tracks to spare for those lanes.
- F, G. Two more reservation periods (519 free tracks) closed the routes. Taken east of
  the slices (F), the strip's new row segments took 1,600 end caps, so the column grows
  to the west instead (G), over 6.144 um more of the east slices, and global route's
  overflow at the top is 21 edges (release 1.0: 17).
- G. With every delay cell at global route, the top's functional hold cells rose to
  2,257 (+16% on release 1.0's 1,944) and its SLVT share to 11.8%.
- H. tready's paths are excepted from the hold repair before routing (a false path for
  hold from that port while it runs), so no long cell lands there; the routed repair
  then padded tready's input with an HB1xp67 and an HB2xp67, which the revision now
  removes at its foot repeater, as it removes the base's input buffer. The top's repair
  aims at 30 ps of setup, since trials aiming at 0 ended between +4.4 and +21.8 ps in the
  flow's own timing (release 1.0: +22.1 ps, +30.5 ps at sign-off).
- H, then I. The top's whole sign-off of H failed one slew: 326.6 ps at the input of a
  repair inverter (``rebuffer3889/A``) against the 320 ps limit, which the flow's own
  extraction had met; its other checks up to then passed, setup at SS +25.7 ps and hold
  at FF +9.9 ps. Its revision's flat timing had failed by 22.8 ps on
  ``m_axis_res_tdata[101]`` (the output budgets' reference there is the mean clock
  arrival over the slices' registers too: 15.5 ps earlier and with 24.2 ps less
  reconvergence credit than the revision's own), so the revision's routed repair now
  takes the result outputs 40 ps tighter. In I the top's routed repair holds slews under
  300 ps; it added 148 cells.
- J, K, L. At 300 ps the routed repair left ``rebuffer3889/A`` alone, since the flow read
  280 ps there (50 fF of wire from the row channel down to the band; sign-off reads 16%
  more on it), so the limit went to 275 ps (J). On that base the revision's routes ended
  with shorts at the column's west edge, where tready's pin (second from the west) and
  its lanes met the reserved stripe, and beside a riser's lane. A 60.288 um column (K)
  did not cure the west edge; leaving the first 24 free tracks of the column empty did,
  and the revision now also removes the base's hold cells behind tready (three to five).
  K's wider column took so much M7 over the east slices that the top's functional hold
  cells rose to 2,521 and its SLVT share to 9.9%, so L went back to 54.144 um with the
  revision's two fixes: the top's global route has 6 edges of overflow (release 1.0: 17).
