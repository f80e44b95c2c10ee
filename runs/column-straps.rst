Column straps
=============

Release 1.2's engine-wide drop was 27.2 mV on VDD and 27.6 mV on VSS (3.9%) in ``hje``
and ``hje_eco``, and up to 32.0 mV (4.6%) in ``hje_4way``, all in the east slices' tables
under the revision's M7 column (``engine-drop.rst``). The column's blockage kept the
grid's regular pairs out of it above the band, so those slices were fed along their M6
pins from the last strap west of the column, 50 um from their pins' east end. The fix
puts one regular pair through the column. The trials below were run on release 1.2's
layouts at 4 threads, judged by the flow's own reports and ``make engine-ir``, then
signed off.

Where the pair goes
-------------------

A strip of M6 pins fed from one end drops four times as much as the same strip fed from
both ends, so a pair two thirds of the way from the last west strap (300.504 um) to the
pins' east end (351.216 um) gives the western span, fed from both sides, and the eastern
one, fed from the pair alone, about the same drop. The regular pair position nearest that
point (334.312 um) is VSS at 336.424 um and VDD at 337.368 um. Before committing to the
rule, the pair was drawn into copies of release 1.2's top DEF at three regular positions,
with its cut arrays on every M6 pin it crosses and its length fed, and analysed with the
same check:

===========================  ===========  ===========  ======================================
VSS strap of the pair (um)   VDD drop     VSS drop     worst place
===========================  ===========  ===========  ======================================
none (release 1.2)           27.19 mV     27.55 mV     ``u_slice3``'s east table
330.280                      8.04 mV      8.57 mV      ``u_slice1``'s east table
336.424 (the rule's)         4.57 mV      4.51 mV      clock buffers in the western span
342.568                      5.11 mV      5.24 mV      the same
===========================  ===========  ===========  ======================================

In ``hje_4way`` the rule gives 379.432 um (balance point 376.872 um); the next pair west,
373.288 um, read 6.07 and 6.62 mV against 6.88 and 6.47 mV. One pair leaves the worst
drop at a fifth of the 21 mV, so a second was not weighed further: it would take 24 more
of the column's free tracks and leave the revision 5 to spare.

Tracks
------

The pair and the track left empty beside each strap take 24 of the column's 519 free
M7 tracks (the rule of ``eco/pins.tcl``: a track is free if its wire stays a track clear of
every reserved stripe and now of every strap). The reservation's stripes are untouched,
so the chip keeps 1,858 of 5,570 tracks in ``hje`` and 2,082 of 6,242 in ``hje_4way``.

===============================  ============  ============
Column tracks                    release 1.2   release 1.3
===============================  ============  ============
free of the reservation          519           519
taken by the strap pair          --            24
left for the revision            519           495
result pins                      434           434
tready's lane                    8             8
left empty at the west edge      24            24
spare                            53            29
===============================  ============  ============

Base top: trial A, the pair in the grid from the start
------------------------------------------------------

The pair went into ``flow/hje/pdn.tcl`` with the column's blockage cut in two around it
while the grid was built. Placement came out the same as release 1.2's (COMPONENTS and
NETS of the placed DEF equal) and so did the routed database, but the routed repair,
which extracts the supply wiring too, saw the pair's coupling and resized two cells
beside the ingest pins, and 47 nets were routed again::

    <  HB2xp67_ASAP7_75t_L hold6936 (.A(net6786),
    >  BUFx2_ASAP7_75t_L hold6936 (.A(net6786),
    <  HB1xp67_ASAP7_75t_L input4846 (.A(net6788),
    >  HB2xp67_ASAP7_75t_L input4846 (.A(net6788),

The base is frozen for the revision, so this was not kept. In ``hje_4way`` the same
trial left netlist, placement and wiring equal to release 1.2's.

Base top: trial B, the pair as metal only after the repair (kept)
-----------------------------------------------------------------

``flow/hje/column_straps.tcl`` runs at the start of the final stage. It extends the band's
strap of each rail at the pair's place to the grid's full height, puts the band's own cut
array on every M6 pin and top strap of its rail that it crosses (41 for each rail in
``hje``, 45 in ``hje_4way``), and extends the supply pin on it. The supply wiring and pins
came out the same, shape for shape, as trial A's, where the grid generator drew them.
``make compare-base BASE_REF=...`` on release 1.2's final layouts::

    DIEAREA      same (1 lines)
    ROWS         same (1264 lines)
    COMPONENTS   same (574742 lines)
    PINS         differs: 2 entries changed, 0 only in the old, 0 only in the new
    BLOCKAGES    same (120 lines)
    SPECIALNETS  differs: 2 entries changed, 0 only in the old, 0 only in the new
    NETS         same (996992 lines)
    netlist      same

``hje_4way`` gives the same picture (686,746 component lines, 1,027,520 net lines).
Given trial A's layout in place of release 1.3's, the same comparison fails on
COMPONENTS and NETS. Over the slices the pair lies where the column's blockage keeps the
top's signals out, and its cuts land on the slices' M6 pins.

Revision
--------

``eco/pins.tcl`` keeps the pair whole with its cuts and pins, and leaves its tracks out of
those it spreads the result pins over.

E1, the pins spread evenly over the 495 tracks. Detailed routing was clean, but the
flow's final setup read -14.2 ps (``m_axis_res_tready`` into ``u_counters.beat_q``)
against +20.8 ps for release 1.2's revision built again from its commit (its final DEF
equal to release 1.2's, 698b66c4). Every pin east of the west edge had moved a little, the
routes through the band with them, and the wire from the tvalid group's source to its
foot buffer, which hung on the source net beside tvalid's own output path, came out at
14.8 fF where release 1.2 had 3.6 fF. The routed repair's first round stopped on tvalid
(-29.7 ps against the repair's tighter output budget) and it ran no second round::

    release 1.2   Routed: setup slack -72.637   Round 1 kept: -13.622   Round 2 kept: 13.781
    E1            Routed: setup slack -75.723   Round 1 kept: -28.954   (no round 2)

In release 1.2 the repair had itself put a buffer on that wire in its second round
(``rebuffer17542``).

E2, the pins on release 1.2's tracks, and those under the pair pushed aside with their
neighbours as far as needed (186 pins moved, the farthest by 1.984 um). The spare tracks
east of the pair were all used, and detailed routing left 5 shorts on M7, one of them in
the 0.4 um gap between the pair's straps; extraction then refused the layout. Not kept.

E3 (kept), E1's spread, with a buffer beside each fanned group's source that drives the
wire to the group's foot buffer (two cells more). The routed repair then closed in two
rounds, routing was clean, and the flow's final timing read +17.9 ps setup and +7.7 ps
hold::

    E3            Routed: setup slack -74.733   Round 1 kept: 3.307    Round 2 kept: 9.394

E4 (kept), E3 with the tracks between the pair's two straps left empty too. E3 had put two
result pins (``tdata[218]`` and ``[219]``) in the 0.4 um gap between the VSS and VDD
straps, where the chip would reach them between two supply pins. With the gap empty the
column has 492 free tracks. The routed repair closed in three rounds and the flow's
final timing read +27.8 ps setup and +7.9 ps hold, routing clean::

    E4            Routed: setup slack -63.126   Round 1 kept: -5.489    Round 2 kept: 5.759
                  Round 3 kept: 12.012

The 434 pins still span x = 304.0 to 356.2 um; 417 of them moved, by at most 2.3 um,
from their release 1.2 places. ``m_axis_res_tready`` stays at x = 305.488 um, and the
repair kept the four lanes as before (``tready``'s two wires at 305.552 and 306.704 um,
the risers at 308.752 and 331.152 um), with 34 foreign nets routed out of them.

Sign-off
--------

Whole sign-off runs of the kept layouts, one at a time at ``-j 8``, into the default
folders; the tops with ``--record``. The slices' layouts are release 1.2's, but their GDS
files had been streamed again, so their own runs were repeated for the levels check.

==================  ===========================================================================
Run                 Verdict
==================  ===========================================================================
``hje_slice``       SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults
``hje``             SIGNOFF PASS hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                    record
``hje_eco``         SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults,
                    record
``hje_4way_slice``  SIGNOFF PASS hje_4way_slice: 29 passed; not applicable: frozen, antenna,
                    rebuilt, levels, faults
``hje_4way``        SIGNOFF PASS hje_4way: 29 passed; not applicable: frozen, antenna, rebuilt,
                    faults, record
==================  ===========================================================================

An earlier run of ``hje`` failed only ``levels`` (``hje_slice: no run of its own has judged
this GDS``) and counted the slices' power as nothing (134.5 mW); its figures were not
kept, and the slice's run was repeated first.

=================================  ===================  ===================  ===================
Figure                             ``hje`` 1.2          ``hje`` 1.3          ``hje_eco`` 1.2
                                                                             / 1.3
=================================  ===================  ===================  ===================
setup at SS, func                  +26.5 ps             +26.5 ps             +18.4 / +26.1 ps
hold at FF, func                   +10.0 ps             +10.0 ps             +7.1 / +7.3 ps
setup at SS, shift                 +4,297.6 ps          +4,297.6 ps          +4,297.6 / +4,297.6
top IR, VDD and VSS                0.74%, 0.50%         0.74%, 0.50%         0.84%, 0.87% /
                                                                             0.74%, 0.50%
engine-wide drop, VDD and VSS      27.19, 27.55 mV      4.57, 4.52 mV        27.19, 27.55 /
                                                                             4.57, 4.52 mV
flat timing, setup and hold        +35.8, +10.3 ps      +35.8, +10.3 ps      +17.2, +7.9 /
                                                                             +12.3, +7.9 ps
cells added and moved (of 4,150)   --                   --                   1,229 / 1,261
power at TT, workload              331.69 mW            331.69 mW            332.41 / 332.43 mW
=================================  ===================  ===================  ===================

``hje_4way``'s record figures, like the base's, equal release 1.2's (setup +45.7 ps, hold
+8.0 ps, shift setup +4,309.4 ps, top IR 0.77% and 0.56%, 387.04 mW), its flat timing
reads +38.7 and +9.3 ps as before, and its engine-wide drop 6.88 and 6.47 mV
(``engine_drop_hje_4way_1.3.png``).

The base's record figures came out equal to release 1.2's, and the pair's coupling moved
none of its worst paths. The revision's worst path is now the base's own (``scan_in[18]``
into ``u_slice3``, +26.1 ps); its ``m_axis_res_tready`` paths read +29.6 ps into the skid
gate's enable, +32.1 ps into the output gate's and +36.6 ps into ``u_counters.beat_q``
(+18.4 ps in release 1.2). Its flat timing lost 4.9 ps of setup, on
``s_axis_r_tready`` (the ingest ready output, which the revision budgets at 50%, far from
the column), where the routed repair left the register driving 13.7 fF; that is inside
the 5 ps allowed against release 1.2, and E3 had read +18.6 ps there. Its top's drop fell from 0.84% and 0.87% to the base's 0.74% and
0.50%: the channel repeaters under the column, where release 1.2's worst point lay
(``eco_result_channel_238_buffer``), are now fed from the pair. The paths through the two
cells that trial A's repair had resized (``s_axis_r_tdata[126]`` into ``u_ingest_r``) read
+214.2 ps setup at SS and +41.8 ps hold at FF on the final base with the pair.

.. image:: engine_drop_hje_1.3.png
   :width: 500
   :alt: Drop map of release 1.3's hje, VDD left and VSS right, all under a quarter of the 21 mV
