Trial placement at three ways
=============================

With ``WAYS`` = 3 the slice's macro row shrank to three mirrored pairs, which would have
made the slice tall and the engine narrower than high. The slice's width is now chosen from
the engine's aspect: the floorplan script widens the pair channels until the engine comes
out at 1.15 wide to high, the middle of the allowed 1.0 to 1.3. Both levels were then
synthesized again and placed. Figures are the flow's stage summaries (slow corner for setup,
fast corner for hold, ideal clocks before the tree).

=========================== ======= ===== ======= ============= ========= ======== =========
Level and stage             Cells   Taps  Buffers Utilization   WNS (ps)  TNS (ps) Hold (ps)
=========================== ======= ===== ======= ============= ========= ======== =========
hje_slice, placement        25,301  2,322 971     45.2% / 70.7% -18.1     -40.9    -2.5
hje_slice, timing repair    25,137  2,322 908     45.2% / 70.7% +44.7     0        -0.1
hje_slice, clock tree       30,706  2,322 6,594   49.8% / 73.1% +51.9     0        +8.0
hje, placement              52,720  4,318 13,116  31.6% / 83.0% -32.4     -994     -12.3
hje, timing repair          52,229  4,318 12,601  32.3% / 83.2% +45.7     0        -12.8
hje, trial clock tree       61,854  4,318 22,206  34.3% / 83.7% -7.9      -7.9     -34.3
=========================== ======= ===== ======= ============= ========= ======== =========

Utilization is given as the plan's figure (standard cells over the core less macros) and
sign-off's (cells and macros over the core). The slice's rows are those of the rebuild
with the core sized for 20% growth after the scan swap (the first fit took 15% and ended
at 54.0% after routing, just outside the check's band).

Both levels meet the trial target of a WNS no worse than -42 ps after timing repair at
placement. The engine comes to 4 x 25,137 + 52,229 = 152,777 placed cells, against
161,643 at four ways, and the trees and hold buffers add about 5,600 cells per slice and
9,600 at the top. The slice's outline is 171.94 x 112.32 um (core 167.62 x 108.00 um, pair
channels 20.95 um). The engine was placed with the first fit of the slice (171.50 x
110.16 um). Its first floorplan, with the band sized for the top's cells plus 12%, was
349.49 x 299.16 um (aspect 1.168) and missed by 75.3 ps after repair, on the merge paths
below. With the band sized for 35% growth, the growth the first trial had shown, the
engine is 350.35 x 314.28 um (aspect 1.115), and the rows above are from that run. The
channels are 2.16 um between the slice columns and 10.80 um between the rows, and 33.4%
of the M7 tracks are blocked for chip routes. ``scripts/check_floorplan.py`` passed at placement on both
levels, and the slice's early sign-off (lock, placement, taps, SDC, constraints and
exceptions in both modes) passed.

In the first floorplan the top's worst paths after repair were the merge's FIFO read select to its output data
(a fan-out of 193 across the merge) and the output data flops to ``m_axis_res_tdata``,
whose flops sat about 90 um west of the east pins. The taller band met both.

The top's trial clock tree, balanced against the slices' insertion delay of about 213 ps,
sits at 340 to 440 ps and misses by 7.9 ps; hold at the fast corner is -34 ps there. Both
are left to the clock-tree work of the top.
