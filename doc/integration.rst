================================
Callicarpa-HJE integration notes
================================

.. |2^30| replace:: 2\ :sup:`30`

The engine ``hje`` is a hard block of 362.64 × 299.16 um in ASAP7 (release 1.4;
release 1.3 was 356.50 × 299.16 um and release 1.0 350.35 × 314.28 um, see Between
releases 1.0 and 1.1). It joins two tuple streams on a 64-bit key within a time window
and runs on a 1.2 GHz core clock (``clk``) and a 100 MHz APB clock (``pclk``), which
are asynchronous to each other. Inside are four hardened slices (``hje_slice``)
above a band of top logic, with 40 macros in all: 24 ``fakeram_256x128`` in
the slices and 16 ``fakeregfile_64x64`` in the band. Its function, ports and
registers are given in *Callicarpa-HJE specification* and *Callicarpa-HJE
interface*.

The base revision is routed and signed off at both levels. ``make handoff``
rebuilds what is needed and gathers the views below in ``build/handoff/``,
with the pin order in ``build/handoff/hje/hje_pins.txt``. The ECO revision
(``hje_eco``), which moves the result port to the north edge, is routed,
proved equal to the RTL and signed off against its own budgets.

Views
=====

Each level is handed over with the views below. The ``hje`` views come in
both revisions (base and ECO). The ECO leaves the slices as placed, so their
views serve both. The chip needs only the ``hje`` views, and the slice views
are listed for flat analysis.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``hje``
     - ``hje_slice``
   * - GDS
     - Whole engine, slices merged in
     - Slice alone
   * - LEF
     - Outline, pins, obstructions over M1 to M6 and over the top's own M7 tracks
     - Outline, pins and obstructions on M1 to M6
   * - Liberty
     - SS, FF and TT
     - SS, FF and TT
   * - Netlist
     - Verilog, slices as instances
     - Verilog
   * - SPEF
     - Parasitics of the top level
     - Parasitics of the slice
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The top's LEF (``hje``, ``hje_eco`` and ``hje_4way``) obstructs M1 to M6 and the
threshold-voltage layers over the whole outline, but on M7 only the tracks that the
block uses itself. Each gap between two reserved stripes (Routing over the block) gets
one obstruction band, from the wire edge of the first track the block keeps to that of
the last. The bands carry DESIGNRULEWIDTH 0.032, so that a chip wire on a stripe's
outermost track keeps the normal 0.032 um spacing to them. Every M7 pin (the supply
straps and, in the ECO revision, the north result pins) is cut out of its band with
its spacing around it (0.032 um, or 0.072 um for the wide supply pins), up to the
block edge where the pin touches it. The reserved stripes are therefore free over the
whole block, inside the east column too. The slice's LEF still covers every layer it
uses, since the top crosses a slice only on M7. ``make handoff`` checks each top's LEF
against the stripes, pins and track spacing of its DEF (``scripts/check_lef_m7.py``).

The SDCs take their port budgets from the mean clock arrival at the
registers, through the sign-off tool's helper script that they source, so the
chip's own analysis needs that script or budgets written out in its place.

The kit has no layout for its fake memories, so the 40 macro cells are left
empty in the GDS. They also come with typical-only timing views, so their
timing at SS and FF is an estimate, derated by 10% in the constraints, and so
is every figure that rests on it.

Outline and pins
================

The outline is a rectangle 1.212 wide to high (release 1.3: 1.192, release 1.0:
1.115). Every pin is on one of three edges:

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Ports
     - Pins
     - Where
   * - west
     - ``s_axis_r_*``, ``s_axis_s_*``
     - 262
     - Beside the band, on M4 and M6: in release 1.4's layout 31.2 to 48.6 um from the
       south edge
   * - east
     - ``m_axis_res_*``
     - 434
     - Beside the band, on M4 and M6: in release 1.4's layout 29.0 to 66.8 um from
       the south edge
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 129
     - On M5, clear of the spans under the queue macros
   * - north (ECO)
     - ``m_axis_res_*``
     - 434
     - On M7 at the north edge, x = 310.1 to 362.3 um in release 1.4 (304.0 to
       356.2 um in releases 1.1 to 1.3, 302.4 to 350.0 um in release 1.0), in place
       of the east pins

The pin placer orders the pins within each edge to suit the logic behind
them, so the order is read from the final layout and handed over as the pin
order for the neighbours (``scripts/pin_order.py``): one line a pin with its
edge, its rank along the edge (south to north on the west and east edges,
west to east on the others), direction, layer and centre. In the ECO revision the 434 result pins move to the
north edge above the east slice column, and every other pin stays where it
is. The registers behind the result port sit at the east end of the band and
serve both revisions.

In the ECO revision the north pins follow ``eco/north_pins.txt`` from west to
east: ``tvalid``, ``tready``, then each record's 24 ``tkeep`` bits just west of
its 192 data bits (record 0 in ``tdata[191:0]``, then record 1). Each pin is a
0.032 um wide M7 shape on one track of the column, on 434 of its 492 tracks
(519 in releases 1.1 and 1.2, 461 in release 1.0) that are clear of the reservation
and of the column's strap pair and not next to either, from the 25th of them on
(release 1.1 leaves the first 24 empty), so the
chip reaches them on M7 from the north or through M8. The four tracks on each
side of ``tready`` stay empty, since its wire runs alone down the column in
that lane, and the chip should keep its own wires off them near the pin too. The revision's pin table
lists the 434 pins that moved with their old and new places
(``scripts/pin_order.py --base``). In release 1.3, 417 of the pins moved up to 2.3 um
from their release 1.2 places, since the column's strap pair takes tracks from their
middle (Power).

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Value
     - Notes
   * - ``clk``
     - 833 ps
     - Core clock. 10 ns in ``shift``.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``. It must run whenever the core
       leaves reset, because the ingest ports stay closed until the
       configuration has crossed from the APB side.
   * - ``rst_n``
     - low ≥ 50 ns
     - Core reset, active low. At least 60 ``clk`` periods and 5 ``pclk``
       periods.
   * - ``presetn``
     - low ≥ 50 ns
     - APB reset, active low. At least 5 ``pclk`` periods.

Either clock may stop while the other runs and neither reset is asserted.
APB transfers then complete without wait states, and a configuration or
snapshot transfer in flight completes once ``clk`` runs again. ``clk`` must
run while ``presetn`` is asserted: a snapshot left in flight by a stopped
``clk`` otherwise survives the APB reset, and the counter registers then read
its values.

Both resets may be asserted at any time, alone or together, and released in
any order. Each is synchronized inside the block, so the chip needs no reset
synchronizer of its own. The constraints bound each reset pin to one period
of its clock from the pin to its synchronizer. With ``test_mode`` = 1 the
synchronizers are bypassed and the reset pins act directly.

Port budgets count from the mean clock arrival at the block's registers. The
chip gets the share of the period below outside the block.

============================================ ======= =================== ===============
Ports                                        Clock   Base                ECO
============================================ ======= =================== ===============
``s_axis_r_*``, ``s_axis_s_*``               clk     40% (333 ps)        50% (417 ps)
``m_axis_res_*``                             clk     45% (375 ps)        55% (458 ps)
``apb_*``                                    pclk    50% (5 ns)          50%
``scan_en``, ``test_mode``, chains 1 to 20   clk     50% (417 ps)        50%
``scan_in[0]``, ``scan_out[0]``              pclk    50% (5 ns)          50%
============================================ ======= =================== ===============

Power
=====

The supply pins (``VDD``, ``VSS``) are on M7. They are straps 0.544 um wide
in pairs, one pair every 6.144 um across the whole engine, with three more
straps over the slices, all in the part of the M7 pattern that the
reservation leaves free. Above the band the straps stop short of the ECO's
M7 column on the east side, except one pair that runs the full height through
the column to feed the east slices under it (release 1.3). In the ECO revision
the other straps in the band under that column end lower, at 68.2 um from the
south edge, so that the result routes can reach their M7 tracks below the
slices.

.. list-table:: Supply straps in the column, x of the centre line from the west edge
   :header-rows: 1

   * - Layout
     - VSS
     - VDD
     - Free M7 tracks left in the column
   * - ``hje``, ``hje_eco``
     - 336.424 um
     - 337.368 um
     - 492 of 519 (the pair takes 27 with the tracks beside and between its
       straps); the revision's 434 result pins use them
   * - ``hje_4way``
     - 373.288 um
     - 374.232 um
     - 492 of 519

Both straps are 0.544 um wide and run from 2.151 um above the south edge to
2.151 um below the north edge, with supply pins over their whole length. The
chip should connect them from M8 like the other pairs, and keep its own M7
wires off the column's free tracks in the ECO revision as before.

Static IR drop is held within 3% per rail inside the block, measured from its
M7 pins. The drops of the two levels add, so the 3% is split into 2% inside a
slice and 1% in the top (14 mV and 7 mV at 0.70 V). Whatever the chip's own
grid drops before the M7 pins comes on top of that. The project's analysis of
the whole engine, slices and top together, reads 7.2 mV on VDD and 7.9 mV on VSS
(1.1%), and 7.1 mV on both (1.0%) in the derivative. The analysis counts
3.0 mW for each ``fakeram_256x128`` and 1.0 mW for each ``fakeregfile_64x64``
on top of their views' power, plus the logic at the activity of the sustained
workload. The engine then draws 331.6 mW at the typical corner, and sign-off puts
the top's worst drop at 0.64% (4.5 mV) and the slice's at 0.88% (6.2 mV, on VSS).

Routing over the block
======================

The block routes on M1 to M7 and leaves M8 and above to the chip. One third
of the M7 tracks is reserved for the chip's own routes across the block. They
are stripes 1.024 um wide (16 tracks) every 3.072 um (48 tracks), starting at
the west edge and running the full height, the last one cut to 0.144 um by the
east edge: 1,890 of the 5,666 tracks, in 119 stripes (release 1.3: 1,858 of
5,570, release 1.0: 1,826 of 5,474). M7 is vertical in ASAP7, so these routes
cross the block from north to south. The block puts no wire of its own in those
stripes, and its LEF leaves them free over the whole block (Views), so the
chip's router can use every stripe from the south edge to the north edge.

In the base revision an M7 column 54.144 um wide up the east side (48 um in
release 1.0), from the top of the band to the north edge, is also empty of
signals. It is kept for the ECO's result routes, so the LEF obstructs its
tracks outside the stripes and the chip should not plan to use them. In the
ECO revision the column carries the 434 result routes on the tracks between the
reserved stripes, and the stripes stay free as everywhere else, so the chip
keeps its third of the M7 tracks over the whole block in both revisions. Each
north result pin is cut clear in the LEF up to the north edge, so the chip
reaches it on its own track from the north or through M8.

Between the revisions the chip changes in these ways:

* the result consumer connects at the north edge, over the east 54 um, on M7,
  instead of at the east edge beside the band on M4 and M6,
* the ingest neighbours get 50% of the period and the result consumer 55%,
  in both directions of each handshake,
* the chip no longer has a route of its own to the east edge for the results,
  and nothing else moves.

Between releases 1.0 and 1.1
============================

Release 1.1 has the same RTL, function, ports, registers, clocks, constraints and
scan chains (count, ports and lengths) as release 1.0. For the chip it changes in
these ways, in both revisions:

* the outline changes from 350.35 × 314.28 um (110,109 um2) to 356.50 × 299.16 um
  (106,649 um2, 3.1% less): 6.15 um wider and 15.12 um lower, 1.192 wide to high,
* the pins keep their edges and layers, but their places move with the outline
  and the placer; read them from the new pin tables (``make handoff``),
* the M7 reservation keeps its pattern from the west edge, and the east edge ends
  0.144 um into a reserved stripe as before: 1,858 of 5,570 tracks,
* the column kept for the revision's result routes is 54.144 um wide instead of
  48 um, so the revision's north pins lie at x = 304.0 to 356.2 um, spread over
  519 free tracks,
* the order of each scan chain's flops changes (chains are stitched again by
  clock leaf once the tree is built); the chains' ports and lengths do not, so
  test patterns must be generated again from the new netlists,
* the timing views, netlists, SPEF and GDS are new, and the power figure moves
  with the smaller netlist (Power).

Release 1.0 is still rebuilt from its own commit (README, Status).

Four-way derivative
===================

Release 1.2 adds a derivative of the engine built from the same RTL with four ways per
table (``hje_4way``, with its slice ``hje_4way_slice``): 8 ``fakeram_256x128`` in each
slice and 48 macros in all, and a window of 4,096 tuples per stream instead of 3,072.
Function, ports, registers, clocks, modes, constraints and scan chains (count, ports and
lengths of the top's own chains) are those of the engine, so everything above holds for
it except what follows. ``make handoff`` writes its views as for ``hje`` into
``build/handoff/hje_4way/`` and ``build/handoff/hje_4way_slice/``, with its own pin table.
No ECO revision of the derivative is made in this release. It keeps the north strip and
the east M7 column free as the base does, so a north-edge revision can be made on it
later with the same script.

* Outline: 396.43 × 320.76 um (127,160 um2), 1.236 wide to high (release 1.3:
  399.50 × 316.44 um, 1.262). The slices are 193.97 × 116.64 um, in the same two
  columns and two rows above a band of 66.96 um, with the same 2.16 um and 10.80 um
  channels. Both outlines exceed the derivative's die-area goals (22,410 um2 a slice,
  126,430 um2 the engine), which keep release 1.2's outlines and are listed in
  ``signoff/pending`` (*Callicarpa-HJE specification*, section Four-way derivative).
* Pins: the same edges and layers as the engine's. In the derivative's layout the
  ingest pins lie 31.2 to 48.3 um from the south edge on the west edge and the result
  pins 29.1 to 66.6 um on the east edge; the south pins keep to M5. Read the order from
  its pin table.
* Port budgets: those of the base revision. Inside the engine each slice keeps 35% of
  the period outside its ports, which the derivative's floorplan was checked against
  again (*Callicarpa-HJE specification*, section Four-way derivative, Port budgets).
* M7: the same reservation from the west edge, 2,066 of 6,194 tracks in 130 stripes
  (33.4%), left free by the LEF as in the engine, and the 54.144 um column up the east
  side kept empty of signals.
* Power and IR: at the workload a slice draws 62.8 mW at the typical corner (49.3 mW
  at three ways), 51.0 mW of it in its eight tables, and the engine 385.9 mW (331.6 mW
  at three ways). The static drop is 0.50% (VDD) and 0.60% (VSS) inside a slice,
  against 2%, and 0.75% (VDD) and 0.83% (VSS, 5.8 mV, beside ``u_slice0``) in the top,
  against 1%.
* Scan: each slice chain holds 2,202 flops (2,008 or 2,009 at three ways); the top's
  own chains are unchanged in length (234 on ``pclk``, 2,985 or 2,986 on ``clk``).
  Test patterns must be generated from the derivative's netlists.

Scan
====

The block has full scan on 21 chains, with ``scan_in[20:0]`` and
``scan_out[20:0]`` on the south edge. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns. In functional operation both
must be 0.

============ ========== ===================================================
Chains       Clock      Contents
============ ========== ===================================================
0            ``pclk``   APB registers and the APB half of the crossings
1 to 4       ``clk``    Top logic in the band
5 + 4s + k   ``clk``    Slice s, chain k (k = 0 to 3)
============ ========== ===================================================

The chains are stitched at placement and again by clock leaf once the clock
tree is built, so their order and the top's chain lengths are fixed only in the
final layout. In the signed-off layout chain 0
holds 234 flops, chains 1 to 4 hold 2,985 or 2,986, and each slice chain
2,008 or 2,009. The reset and crossing synchronizers are not
on any chain. The port-level chain map is in *Callicarpa-HJE interface*,
section Scan and test ports.

Stream sources
==============

The sources of R and S must keep the stream rules of the specification
(section Stream rules), or the results are not defined and a port can stop
accepting beats. In short:

* each stream sends a beat at least every |2^30| timestamp units, using
  punctuation (``tuser[0]`` = 1) when it has no tuple,
* the first beats of the two streams lie within |2^30| of each other,
* a stream that ends closes with punctuation above the other stream's last
  timestamp, in steps of at most |2^30|,
* while the other stream runs on, an ended stream keeps sending punctuation,
  at least one for every |2^30| units that the other advances.

After each ``rst_n`` the ingest ports open only once the configuration has
arrived. This takes no more than 12 ``pclk`` periods after the later of the
``rst_n`` and ``presetn`` releases, or 14 when synchronizer samples resolve on
their later edge (*Callicarpa-HJE interface*, section Resets at the ports). A
seed change is two APB writes followed by an ``rst_n`` pulse.
