Four-way derivative
===================

The derivative builds the released RTL with ``HJE_WAYS`` = 4 (``make DERIVATIVE=4way``).
Its slice and top were synthesized, placed and judged at global route before either was
routed for sign-off. Figures are the flow's own stage summaries at 4 threads (setup at
SS, hold at FF, ideal clocks before the clock stage) and ``scripts/cell_classes.py``.

Trial
-----

The first slice outline took the base's growth allowance of 11.4% from synthesis to the
final stage. Routed through to the final stage, the slice grew 13.9% and ended at
53.1%, past one point from 52%. Its global route also left 44 edges one track over the
adjusted capacity, all with free tracks, at the pin edges of the tables where read data
leaves them (x = 66 to 67 um and 31 um, y = 25 to 50 um), and detailed routing closed
them with no violation. The derivative therefore plans with 13.9%
(``flow/hje_4way_slice/setup.tcl``), which gave the outline of the specification.

==================================  ================  ================
hje_4way_slice                      first outline     13.9% growth
==================================  ================  ================
outline (um)                        193.97 × 114.48   195.70 × 114.48
pair channel (um)                   12.31             12.74
setup at placement, before repair   -60.2             -35.6
setup / hold at global route        +77.2 / +9.0      +70.7 / +11.0
overflow at global route (edges)    44                52
utilization, final                  53.1%             51.9%
setup / hold, final                 +92.4 / +8.1      +91.2 / +9.3
router violations                   0                 0
==================================  ================  ================

Both outlines' global routes end over the adjusted capacity only at the tables' pin
edges, by one track an edge, with free tracks left, and the detailed router clears them.

The first top kept the base's band sizing (its cells at 45% of the rows beside the
queues). Under the wider slices that gave a band of 60.48 um against release 1.1's
66.96 um, and global route left 54 edges over capacity, 41 of them horizontal, most at
the band's middle (x = 200 to 215 um) and where the south slices' pins meet it. Release
1.1's top had 6. The band crosses from west to east the same buses and meets the same
slice pins as in the base, so the derivative keeps release 1.1's band height
(``band_min_height``). Global route then left 8 edges (9 tracks), one short of real
tracks, in the 2.16 um column channel, and detailed routing closed them.

==================================  ================  ================
hje_4way                            band 60.48 um     band 66.96 um
==================================  ================  ================
engine (um), width over height      399.50 × 309.96   399.50 × 316.44
                                    (1.289)           (1.262)
setup at placement                  +10.6             +35.1
setup / hold at global route        +15.0 / +4.1      +16.3 / +8.8
overflow at global route (edges)    54                8
routed                              no                0 violations
setup / hold, final                 --                +38.7 / +9.8
==================================  ================  ================

The pictures of both levels at global route (``hje_4way_slice_groute.png``,
``hje_4way_groute.png``) and at the final stage (``hje_4way_slice_final.png``,
``hje_4way_final.png``) show the four table pairs along the slice's north edge with the
capture and compare logic in the pair channels, and the band under the four slices.
The overflow edges of the congestion reports lie where those figures name them; no
picture of them was drawn.

Way data
--------

``make DERIVATIVE=4way way-paths`` reports the worst setup slack of each way's paths: from
each table into the way's capture flops (read), into each table's inputs (write: the
table stage) and from the capture flops through the compares. The worst of each, with
release 1.1's slice at the same stages:

=====================  ============  ============  ============
Path, worst way        placement     global route  final
=====================  ============  ============  ============
read, four ways        +382.7        +248.9        +256.6
read, release 1.1      +359.8        +348.1        +340.6
write, four ways       -34.0         +60.7         +98.1
write, release 1.1     +81.1         +106.3        +124.3
compare, four ways     +65.4         +87.6         +94.5
compare, release 1.1   +77.1         +97.3         +112.6
=====================  ============  ============  ============

Placement figures are before repair. The table stage's fan-out to eight tables over
145 um is the derivative's hardest path before repair; repair mends it. The read path
stays short because each way's flops sit in its own pair channel.

Cells by class
--------------

``scripts/cell_classes.py`` on the netlists and DEFs of each stage (fill aside). Release
1.1 in brackets. The four-way trial of the RTL freeze placed 27,199 slice cells and
52,847 top cells, from 22,290 and 34,182 synthesized.

============== ================ ================ ================
hje_4way_slice synthesis        placement        final
============== ================ ================ ================
logic          13,655 (13,433)  13,562 (13,353)  13,659 (13,414)
flops          8,584 (7,810)    8,584 (7,810)    8,584 (7,810)
clock gates    38 (34)          38 (34)          38 (34)
taps           0                3,041 (2,202)    3,041 (2,202)
tree buffers   0                0                650 (529)
hold cells     0                0                1,273 (1,097)
repair buffers 4 (4)            2,433 (1,852)    2,129 (1,682)
ties           1 (1)            0                0
total          22,282 (21,282)  27,658 (25,251)  29,374 (26,768)
============== ================ ================ ================

============== ================ ================ ================
hje_4way       synthesis        placement        final
============== ================ ================ ================
logic          21,933 (21,884)  21,673 (21,700)  21,565 (21,622)
flops          12,194 (12,194)  12,194 (12,194)  12,194 (12,194)
clock gates    58 (58)          58 (58)          58 (58)
taps           0                4,279 (4,076)    4,279 (4,076)
tree buffers   0                0                1,065 (788)
hold cells     0                0                3,454 (2,507)
repair buffers 52 (52)          4,523 (4,096)    4,601 (4,322)
ties           2 (2)            16 (16)          16 (16)
total          34,239 (34,190)  42,743 (42,140)  47,232 (45,583)
============== ================ ================ ================

The engine comes to 4 × 29,374 + 47,232 = 164,728 cells at the final stage (release
1.1: 152,655). The slice gains the fourth way's capture flops (128), a fifth of the match
buffer (579 entry flops) and the fourth way's emit half (64), and a wider row of taps.
