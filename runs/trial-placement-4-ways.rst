Trial placement at four ways
============================

The first netlists of both levels (``WAYS`` = 4) were taken through floorplan, scan swap,
power grid, global placement with scan stitching, and timing repair at placement, then
through a trial clock tree with hold repair. The stage summaries of the flow give the
figures below (slow corner for setup, fast corner for hold, 833 ps, 25 ps setup
uncertainty, 5% derates, scan flops and clock gates in).

============================ ========== ========= ======= ========= ======== =========
Level and stage              Cells      Taps      Buffers WNS (ps)  TNS (ps) Hold (ps)
============================ ========== ========= ======= ========= ======== =========
hje_slice, placement         27,199     3,217     844     +57.5     0        -9.3
hje_slice, trial clock tree  33,177     3,217     6,835   +32.3     0        +8.0
hje, placement               52,847     3,968     13,688  +42.4     0        -12.8
hje, trial clock tree        61,561     3,968     22,188  -25.2     -77      +6.4
============================ ========== ========= ======= ========= ======== =========

Both levels met the trial target of a WNS no worse than -42 ps at placement. The slice's
worst path at placement runs through the read stage's lower window bound (a 32-bit
subtraction from ``read_tuple`` into ``compare_oldest``), with 57.5 ps to spare.

Size
----

The engine came to 4 x 27,199 + 52,847 = 161,643 placed cells, and 194,269 with the trial
trees and hold buffers. The synthesized netlists had 22,290 cells per slice and 34,182 at
the top. The top is more than twice the plan's 15,000 cells: its merge alone holds 4,608
FIFO flops (four slices, six record credits, 192 bits), and repair buffered the long
dispatch and record buses to the north slices. The slice's hold repair added about 5,900
buffers, about 5.4 per table-macro input pin, because it padded each pin rather than each
bus ahead of its fan-out.

The same slice RTL with ``WAYS`` = 3 placed at 25,276 cells (WNS +43.1 ps after repair),
which puts the engine at about 154,000 placed cells. Three ways is therefore the nearest to
the 111,000-cell target within the accepted range of 3 to 6, and ``WAYS`` was set to 3.
That gives 6 table macros per slice and 40 macros in the engine.

Open after this run
-------------------

The top's trial clock tree missed by 25 ps on the north slices' ``scan_out`` paths, which
the functional mode times at half a period. Hold padding at the table macros should be
shared ahead of each bus's fan-out, and the macros' clock pins moved onto the register tree.
