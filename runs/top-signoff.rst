Top sign-off
============

Run 8 (the grid of ``top-grid.rst``) went through a whole sign-off run with no time limit
(35 minutes at ``-j 6``). Every check passed its items. DRC and the levels check failed
only because their pending rows, written when the earlier run had been stopped before
them, no longer covered a fault, and the record check because the top had no row in
``runs/signoff.csv`` yet::

    FAIL  drc          3 of 4 items passed, 2107 s
            fail pending/*: nothing fails under the pending row hje:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row hje:levels: remove the row
    ERROR record       runs/signoff.csv has no row for hje: run once with --record, and commit it
    SIGNOFF FAIL hje (not signed off): 27 passed; failed: drc, levels, record

The testbench was being extended while this run read it, so its bench, gate-simulation and
mutant results are not taken from it. Mutant 106 (the S ingest's head hold stuck at 0)
still survived there.

Flat timing of run 8 (``make flat-timing``) then failed hold at FF by 2.7 ps, from
``scan_in[4]`` to a scan input of a merge FIFO flop. The top's own analysis had 5.7 ps on
the same path. The port budgets count from the register whose clock arrival is nearest
the mean over all registers. Flat, the slices' 31,000 registers take part, and they are
clocked earlier than the top's, so the reference, and with it the input's arrival, moved
8.4 ps earlier. Run 9 repeats run 8 to routing and sets the minimum delay of the core
clock's inputs 10 ps lower in the ECO before its repair. The repair then raised every
endpoint of the top to at least 9.2 ps of hold, with 1,215 delay cells.

=============================== ============ ============ ============
Figure                          run 8        run 9        run 10
=============================== ============ ============ ============
cells at the final stage        53,996       55,211       52,738
global-route overflow (edges)   11           11           17
setup at SS, sign-off (ps)      +40.6        +40.4        +30.5
hold at FF, sign-off (ps)       +4.1         +7.5         +8.8
flat setup at SS (ps)           +39.1        +39.1        +22.1
flat hold at FF (ps)            -2.7         +9.2         +9.2
flat crossing skew (ps)         -43.2..38.4  -43.3..38.4  -41.6..43.3
IR drop, worst rail             0.59%        0.59%        0.59%
=============================== ============ ============ ============

Run 9's whole sign-off run, on commit 23f8fed with ``--record`` (26 minutes at ``-j 8``),
gave ``SIGNOFF PASS hje: 29 passed`` (``hje_signoff_excerpt.txt``): slack in both modes
at every corner, clocks (skew 27.5 ps, insertion 355 ps at SS), electrical, routing with
no router violation, DRC with no violation, LVS, IR drop 0.59% (4.15 mV), power 331 mW,
equivalence, crossings, gate simulation 24 of 24, coverage, and every drawn mutant
caught. Its figures are in ``runs/signoff.csv``.

The target check then found the M7 reservation 0.7 of a track short of a third: the
die's 5,474 tracks hold 114 whole periods of 48 and two tracks more, and the pattern
reserved 1,824. Run 10 cuts a last stripe at the east edge (1,826 tracks). That small
change to the floorplan moved placement enough that the worst setup path, inside the S
ingest from its read index to its full flag, now sees 52 ps of clock skew against it, and
setup at SS fell to +22.1 ps in the flow and +30.5 ps at sign-off. Run 10's whole sign-off
run on commit 1495178, again with ``--record``, gave ``SIGNOFF PASS hje: 29 passed``
(``hje_signoff_excerpt.txt`` now holds it): clock skew 20.7 ps, IR drop 0.59%, DRC with no
violation, and every drawn mutant caught. Its figures replace run 9's in
``runs/signoff.csv``.

Left unchecked or estimated by these runs, as their notes say: the DRC deck ran on 231 of the
die's 1,152 windows, and 170,262 markers in 14 rules that stock blocks also break were not
judged; LVS traced metal and vias to the cells' pins with no device extraction, and did
not look inside the slices; paths through the register files rest on typical-only views;
the slices were timed by their Liberty views (flat timing covers them); the equivalence
check compared with ``scan_en`` at 0 and did not compare the scan outputs, and one compare
point rests on 20,000 random cycles.
