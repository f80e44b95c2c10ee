Top power grid
==============

The first whole sign-off of the top (commit 6e820c2, run 6's layout) failed static IR drop
against the top's 1% share of the 3% per rail::

    FAIL  ir           0 of 2 items passed, 830 s
            fail drop/VDD: 1.7389 % (at most 1), 12.2 mV at u_slice0 (88.128, 125.637)
            fail drop/VSS: 1.4306 % (at most 1), 10 mV at u_slice0 (88.128, 125.253)

The analysis feeds the grid over the M7 supply pins along their whole length, so M7 itself
drops nothing. It draws each slice's current at the middle of each of the slice's M6 pin
shapes (the point it reports is the midpoint of the pins, 88.128 um in ``u_slice0``), and
the current then runs along the 0.288 um M6 pins to the nearest V6 cuts. The drops followed
the distance from that midline to the nearest strap of the rail, about 3.6 mV per micron:
0.27 um for VSS over ``u_slice1`` (3.0 mV), 1.14 um for its VDD (6.6 mV), 2.26 um for VSS
over ``u_slice0`` (10.0 mV) and 2.94 um for its VDD (12.2 mV). The queue register files
came next, at 9.5 mV (1.36%). Most of theirs was in the two-cut vias from the 0.096 um M4
stripes up to the 0.12 um M5 straps, and in the M6 straps between M7 straps 12.3 um apart.

Three changes went into run 7 (``flow/hje/pdn.tcl``):

- the M7 pairs in every second period of the reservation instead of every fourth, still only
  in its free part (6.144 um apart, 17.7% of M7);
- an extra M7 strap for each rail that has none within a micron of the slices' pin midline,
  placed in the nearest free part of the reservation that holds no strap: a pair at
  87.656 and 88.600 um over the west column and a VDD strap at 260.720 um over the east;
- M5 straps 0.408 um wide over the register files, which gives their M4 stripes seven-cut vias.

Run 7 passed VDD but failed VSS at 1.74%, this time at a clock leaf buffer in a queue channel
(``clkbuf_leaf_3__14005_`` at 41.04, 27.54 um). Its row segment starts at 40.50 um, just east
of a VSS M5 strap at 40.20 to 40.32 um, so the rails of that segment met no VSS strap for
5.1 um. The VDD strap of the same pair overlaps the row's end by 12 nm and was joined. The
east column's extra VDD strap had also been dropped by the grid generator without an error:
it ended 64 nm from a reservation blockage, closer than the M7 spacing. Run 8 puts the core's
M5 straps at 2.7 um instead of 5.4, keeps new straps 128 nm off the blockages, and stops the
stage when a strap it asked for is missing (seen to fail with the old 64 nm margin).

=================================== =========== =========== ===========
Figure                              run 6       run 7       run 8
=================================== =========== =========== ===========
VDD drop, worst                     12.2 mV     5.7 mV      4.15 mV
VSS drop, worst                     10.0 mV     12.1 mV     4.11 mV
VDD at ``u_slice0`` / ``u_slice1``  12.2 / 6.6  2.7 / 5.7   2.7 / 3.9
VSS at ``u_slice0`` / ``u_slice1``  10.0 / 3.0  2.7 / 2.9   2.7 / 2.9
worst register file                 9.5         4.2         4.2
global-route overflow (edges)       23          13          11
setup / hold at final stage (ps)    +41.7/+5.4  +25.5/+4.9  +39.1/+5.7
=================================== =========== =========== ===========

Run 8's ``signoff run signoff/hje.toml --only ir``: ``ir_drop_pct=0.593``, 4.15 mV, both
rails within 1%; the run 7 check of slack and routing on the new grid passed (setup
+32.4 ps, hold +4.1 ps). Runs 7 and 8 start from a new synthesis of the top with unchanged
RTL and scripts, so their cell counts differ from run 6. Runs 7 and 8 were judged only on IR
drop, slack and routing here; the whole sign-off of the top follows.
