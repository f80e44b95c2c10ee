Slice to GDS and sign-off
=========================

The slice at three ways was taken from its placement through the clock tree, global and
detailed routing, a timing ECO on extracted wires with fill, the final database, the GDS
merge and its views, and then through the whole ``signoff`` run.

The tree takes the table macros' clock pins off the net before the tree builder and hangs
them on the register tree afterwards, one buffer per table pair at leaf depth. Hold
padding at the macro inputs is shared: one drive buffer per macro input net with delay
cells ahead of it, so 155 cells cover the 828 table inputs. Most of the remaining hold
buffers (about 5,000) sit on scan hops between flops, which pass hold by about 2 ps
before padding against the 8 ps uncertainty.

First run
---------

The first fit sized the core for 15% growth after the scan swap. The whole sign-off run
(14.5 minutes) passed 24 checks, among them slack (setup +45.8 ps, hold +10.0 ps), clocks,
routing, DRC, LVS and IR drop (0.41%), and failed four::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: match_credit, probe_valid
    FAIL  gatesim      0 of 22 items passed
            fail final/test=workload: fails from seed2: %Error: hje_queue.sv:167: Assertion failed in hje_tb.dut.u_queue_r2.no_overflow
    FAIL  mutants      2 of 3 items passed
            fail pending/*: nothing fails under the pending row hje_slice:mutants: remove the row
    ERROR record       runs/signoff.csv has no row for hje_slice

The two inputs meet the slice's reset gate before their first flop, so the placement stage
now buffers every input port. Gate simulation failed on the RTL assertions of the top (the
slice is tested inside the engine), which judged the random start state before the first
reset; the checks now arm after a reset of four cycles (commit f2bd306). The mutants row
was stale and was removed. The floorplan check also failed at the final stage, with 54.0%
utilization against its band of 50% to 54%: scan hold padding and the tree had added 19%
after the scan swap.

Second run
----------

With the core sized for 20% growth the slice was rebuilt from its floorplan (core 167.62 x
108.00 um, die 171.94 x 112.32 um) and the whole sign-off ran again with ``--record``
(16 minutes, ``runs/hje_slice_signoff_excerpt.txt``)::

    figures: ... die_area_um2=19312 core_area_um2=18103 cell_area_um2=4921.2 power_mw=49.218
             period_ns=0.833 setup_slack_ns=0.060383 hold_slack_ns=0.009785 ...
    SIGNOFF PASS hje_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================= ============== ==============
Figure                            First run      Second run
================================= ============== ==============
Setup slack at SS (ps)            +45.8          +60.4
Hold slack at FF (ps)             +10.0          +9.8
Utilization, plan's / sign-off's  54.0% / 75.9%  51.6% / 74.1%
IR drop                           0.41%          0.49%
Router violations                 0              0
DRC markers beyond stock rules    0              0
Verdict                           FAIL (4)       PASS
================================= ============== ==============

The floorplan check passes at the final stage (51.6%, 3 mirrored pairs, 377 pins on the
south edge, 4 chains of 1,952 and 1,953 flops). DRC ran on 44 of the die's 216 windows, as
sign-off draws them for ASAP7, and 21,668 markers in rules that stock blocks break too
were not judged. Timing on paths that touch the table macros is an estimate, because their
views are typical only (derated 10%).
