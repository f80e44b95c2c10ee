Top to routing
==============

The first pass of the engine top (three ways, first slice views) reached global route with
6,132 edges of overflow, setup -137 ps at SS and hold -102 ps at FF, and was stopped there.
Repair at global route reported::

    [INFO RSZ-0037] Found 6311 long wires.
    [INFO RSZ-9972] Found 5413 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 12771 buffers in 10274 nets.

These are the router's own crosstalk cures, on nets into and over the slices and on long
nets. No limit asks for them, since sign-off times without coupling. Replayed on the clock
stage's database, repair added 13,928 buffers with the cures on and 45 with them off, and
the worst slack before timing repair went from -890 ps to -268 ps. The second cause was the
channel between the slice rows: the placer had pulled part of the merge's FIFOs there, and
the worst path ran from a FIFO read select in the band up over ``u_slice1`` and back
(342 ps on one wire).

Each later run kept the fixes before it:

=== ============================================================ ======= ======== ============= ========= ====
Run Change                                                       Cells   Overflow WNS / TNS ps  Hold (ps) DRC
=== ============================================================ ======= ======== ============= ========= ====
0   first pass                                                   79,355  6,132    -137 / -5,554 -102      --
1   crosstalk cures off, soft blockage over the row channel      56,070  221      +2.6 / 0      +2.3      --
2   one tie cell per register file, queue clocks two levels up   55,003  205      +13.5 / 0     +5.6      --
3   queue rows under the probe pins, 8.64 um queue channels      53,435  21       +11.6 / 0     +7.4      18
5   2.16 um between queue pairs                                  53,416  16       +19.1 / 0     +5.0      0
6   a buffer at each top port that a slice drives                51,506  23       +16.4 / 0     +7.1      0
=== ============================================================ ======= ======== ============= ========= ====

Figures are at global route; DRC is the detailed router's count. Run 4 turned the S
register files over and was worse (setup -0.5 ps, overflow 32), so it was taken back. The
remaining overflow sits over the register files' pin edges, every such edge still has free
tracks, and detailed routing finished with no violation. The 18 markers of run 3 were
spacing faults between register files placed 10 nm apart. The ties came from placement,
which gave each of the 1,024 write-mask pins its own tie cell. The queue macros had been
clocked 35 ps after their registers, which added hold cells at their inputs.

Run 6 went on through detailed routing, the timing ECO, fill, the final database and the
GDS merge: +41.7 ps setup and +5.4 ps hold on extracted wires. A sign-off run of five
checks on it (``--only slack,electrical,clocks,routing,placement``)::

    figures: setup_slack_ns=0.038726 hold_slack_ns=0.005031 router_violations=0
             clock_skew_ns=0.0213 clock_latency_ns=0.374 placed_cells=47457
    SIGNOFF PARTIAL: placement, routing, slack, clocks, electrical pass

Not run on the top: drc, lvs, grid, ir, power, equivalence and the rest of the whole
sign-off. The top was synthesized against the slice views from before the slice's rebuild
(then 110.16 um high, now 112.32 um), and was placed with the new views. Paths through the
register files are estimates (typical-only views), and the slices are timed by their
views, not flat. The floorplan check passed at run 6's clock stage; at run 5's it failed one
chain (715 flops, 2,270 in no chain) while passing at placement, which is not explained.

Overflow trials after run 10
============================

Run 10's layout ends global route with 17 edges of overflow, each one track over its derated
capacity, and the router reports no edge short of its physical tracks (``0 edges short of
tracks``). Seven of them lay along the die's south margin under the register files and
carried the scan ports' nets and the register files' read data; the rest were in the band.
Five trials, each rebuilt from the floorplan to global route on f899daf's netlist (about
two minutes each at four threads), looked for a cure. Figures are at the end of the groute
stage:

=== ======================================================== ======== ========== =========
Try Change                                                   Overflow Setup (ps) Hold (ps)
=== ======================================================== ======== ========== =========
--  run 10 as committed                                      17       +6.0       +2.8
11  no south pins along a queue row (only under each         12       +9.1       +7.6
    register file before), which moved the scan ports
    out of the 2.16 um gaps between queue pairs
12  11, and each queue row lifted 2.16 um off the core's     12       -0.2       +8.8
    south edge, so that wires pass under a register file
    on every horizontal layer
13  12, and the router allowed 100 rounds                     12       -0.2       +8.8
14  12, and a placement density of 0.55 for 0.60             19       +9.5       +6.3
15  11, and a placement density of 0.55 for 0.60             16       -19.6      +8.3
=== ======================================================== ======== ========== =========

Try 11 left seven edges at the south margin: read data from the register files of
``u_queue_r1`` and ``u_queue_s1`` runs west under ``u_queue_r1``'s low register file to
their prefetch flops, which placement put at x = 172 to 175 um beside the picks of slices 1
and 3 rather than in the queues' channels. Try 12 cleared the margin, and ten edges appeared
instead at the top of the band where the two columns meet (x = 180 to 189 um, y = 55 to
70 um), where the merge's east-west records cross the picks of slices 1 and 3 on M2 and M4;
two more sit on M7 at a clock leaf near the slices' south edges. Try 13 changed nothing:
the router ended after 15 rounds whatever the limit. The count moved by up to seven edges
with each change and reached 0 in none, so the layout stays as run 10, which routed in
detail with no violation and passed sign-off. The overflow stays listed as open.

Try 16, prefetch fences
=======================

Try 11's diagnosis held on run 10's placement: of each queue's 256 prefetch flops
(``head_tuple`` and ``spare_tuple``), 98 to 211 lay outside the channel between its two
register files, and 56 of ``u_queue_s2``'s and 39 of ``u_queue_s1``'s sat in the next
queue's channel. Try 16 gave each queue an exclusive region over its channel's rows (the
register files' facing edges less the 1.08 um halo, y = 2.16 to 29.97 um) and put in its
group the 256 prefetch flops and the 384 select cells that feed only the head flops, found
by walking back from each head flop's D pin through cells of fanout one. They fill 68% of
each region. A first run that took only the first cell back left each bit's select split
across the region's edge and overflowed 602 edges; that was a fault of the script, and the
second run took the whole select.

====================== ======== ===========
At the end of groute   Run 10   Try 16
====================== ======== ===========
Overflow (edges)       17       4
Setup WNS at SS (ps)   +6.0     +2.8
Hold WNS at FF (ps)    +2.8     +0.6
Cells                  51,414   54,760
Hold cells             8,572    11,433
SLVT share             4.5%     7.3%
====================== ======== ===========

Every prefetch flop then stayed in its channel, and the band's six edges and the one in the
column channel went. Four edges remain: two at the south margin under ``u_queue_r1``'s low
register file (the stream write buses and five of its head outputs going west to the picks)
and the two M7 clock-leaf edges near the slices' south edges that run 10 has too. Read data
no longer runs along the margin, but the head outputs now carry the long wires (8,854 to
29,763 um by placement estimate), and hold repair took 2,861 more cells, most of them on
scan inputs. The count of a first global route on the same clock-stage database moved by
two to four edges between reruns, so part of the gain may be the router's spread.

The trial did not reach 0 edges and lost 3.2 ps of setup and 2.2 ps of hold, so by the
rule set for these trials the layout stays as run 10 and the overflow stays listed, with
17 edges as the committed figure and 4 as the best seen, caused by the stream write buses
and the queues' head outputs sharing the south margin under the register files.
