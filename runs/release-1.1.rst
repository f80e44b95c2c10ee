Release 1.1: record and release runs
====================================

Release 1.1 is the design at commit d840449: the slice's and the top's layouts of
856a912, and the revision's routed repair aiming at 16 ps of setup (later commits change
only records and documents). Both revisions are signed off again on the new layout.
Release 1.2 keeps this engine and revision unchanged.

It is rebuilt from its own commit, with the records up to 9e4e470: ``git checkout
9e4e470`` and ``make signoff`` in an empty build folder. Release 1.2's
``make signoff`` also rebuilds release 1.1's three layouts to the same final DEFs, since
the engine's inputs are unchanged (``release-1.2.rst``).

``make signoff`` from a clean checkout of d10713c rebuilt the three layouts (final DEFs
equal to the working checkout's) and gave SIGNOFF PASS for ``hje_slice`` (28 checks),
``hje`` (29) and ``hje_eco`` (30), with every own check passing: equivalence of both
tops, flat timing of both revisions, the floorplan checks, the reset check, both scan
shifts, the probe latency and the targets (``make-signoff.rst``, ninth run). The release
runs (``signoff run --release``, the lock compared) gave SIGNOFF PASS for ``hje_slice``
(29 checks) and ``hje`` (30) on the layouts of 856a912 and for ``hje_eco`` (31) on the
revision of d840449 (sections Slice, Release runs of the tops and Revision with the
routed repair aiming at 16 ps). The revision at the earlier 10 ps aim had passed both as
well. ``make handoff`` builds both revisions' views.

The runs in this record are on the layouts of release 1.1, built by ``make`` in the
working checkout (commit 37dbf78 for the design, rebuilt unchanged since), each into its
own output folder, at ``-j 10`` or ``-j 12``.

Changes against release 1.0
---------------------------

- Scan chains. Release 1.0 stitched them by location at placement, before the clock tree
  existed, so three links in four joined flops on different clock leaves. There the skew
  between branches and the derates on the clock paths that the two flops do not have in
  common (about -14 ps at the median) beat what clock-to-output leaves for hold (about
  9 ps). Release 1.1 stitches them again once the tree is built, with each leaf's flops
  together (same chain count, ports and lengths), and pads the remaining hold before
  routing with HB3xp67 and HB4xp67, the delay cells with the most delay per area. Hold
  cells fall from 8,211 to 1,097 in each slice and from 10,060 to 2,507 in the top, and
  the engine from 187,734 to 152,655 cells. Diagnosis, runs and figures are in
  ``scan-hold.rst``.
- Outline. The slice's floorplan searches channel width and rows for 52% at the final
  stage: 174.53 x 105.84 um at 52.3% (171.94 x 112.32 um at 51.6%). The engine is
  356.50 x 299.16 um (350.35 x 314.28 um), its east edge 0.144 um into a reserved M7
  stripe as before.
- Timing. The slice's repair aims at 60 ps of setup before routing and the top's at 30 ps,
  and the top's routed repair holds slews under 275 ps (sign-off had read 326.6 ps on one
  net against the 320 ps limit, where the flow read 280 ps).
- Revision. Its column is 54.144 um wide (519 free M7 tracks, against 48 um and 461
  before), and its pins start 24 free tracks east of the column's west edge. Its foot
  repeater on ``m_axis_res_tready`` drops the base's input buffer and the base's hold
  cells behind that input, its enable copies pass delay cells as they pass buffers, and
  its routed repair takes the result outputs 40 ps tighter for flat timing's reference.
  Its routed repair aims at 16 ps of setup (10 in release 1.0), since at 10 ps sign-off
  read +9.6 ps (``release-1.1-aims.rst``). Its bound is a tenth of the new base's 41,507
  placed cells.

Slice
-----

Whole run with ``--record`` (commit 2ac4e82's layout of the slice, the same DEF as now)::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the slice's moved figures into ``runs/signoff.csv``: setup +104.5 ps at SS
(release 1.0: +60.4), hold +10.8 ps at FF (+9.8), die 18,472 um2 (19,312), 49.30 mW
(49.22). Shift mode: setup +6,173.9 ps at SS (+6,225.3), hold +10.8 ps at FF.

The slice's layout was then rebuilt by ``make`` with the same DEF but a new GDS file,
and the top's levels check failed on it ("no run of its own has judged this GDS"). The
slice's release run went next, on that GDS, into ``build/signoff/hje_slice``::

    SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock and the record (against the figures above) among the checks passed, and
IR drop 0.43% on VDD and 0.42% on VSS (limit 2%).

Base top
--------

Whole run with ``--record``, before the slice's release run::

    FAIL  levels       0 of 1 items passed
            fail hje_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hje (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +26.5 ps at SS (release 1.0: +30.5), hold +10.0 ps at FF
(+8.8), shift setup +4,297.6 ps at SS (+4,262.2), DRC, LVS, the goals. Without the slice's
own run the power check counts the slices at nothing, so its power figure (134.5 mW) was
written again by ``--only power,ir --record`` with the slice's release run in place:
331.69 mW (331.19), IR drop 0.74% on VDD and 0.50% on VSS (limit 1%).

Revision
--------

The first whole run with ``--record`` on the revision (channel repeaters BUFx12f, as in
release 1.0) was stopped once IR had failed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0104 % (at most 1), 7.07 mV at eco_result_channel_238_buffer (330.912, 184.41)
            fail drop/VSS: 1.047 % (at most 1), 7.33 mV at eco_result_channel_238_buffer (330.912, 184.14)

Slack, electrical, frozen, LVS and the other checks that had finished passed. The 54 um
column leaves the M7 straps over the row channel 6 um further west than release 1.0's
48 um did, and the drop is highest among the data outputs' channel repeaters. They are
now BUFx6f, whose internal power is lower while the wire they drive stays (commit
856a912).

Whole run with ``--record`` on the revision with BUFx6f channel repeaters (layout of
commit 856a912), with the slice's release run in ``build/signoff/hje_slice``::

    SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +9.6 ps at SS (tready into ``u_counters.beat_q``; release 1.0: +15.4), hold +7.1 ps
at FF (+4.1), shift setup +4,297.6 ps at SS, IR drop 0.84% on VDD and 0.87% on VSS, power
332.41 mW, frozen: 0 changes in ports, logic, clock tree and outline, 849 cells added and
373 moved (1,222, at most 4,150), goals and levels passed.

Release runs of the tops
------------------------

``signoff run --release`` in the working checkout at commit 17b18ab (the layouts of
856a912, the same final DEFs as ``make signoff``'s clean checkout in
``make-signoff.rst``), each into its own output folder at ``-j 12``, with the slice's
release run above in ``build/signoff/hje_slice`` and the lock compared.

Base top, 22 minutes::

    SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock (3 of 3), levels (the slice's GDS judged by its own run) and the record (18 of
18, against the figures above, power 331.69 mW included) passed with every other check;
the figures equal the record run's: setup +26.5 ps at SS, hold +10.0 ps at FF.

Revision, 23 minutes::

    SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock (2 of 2), frozen (4 of 4: ports, logic, clock tree and outline), levels, goals
(3 of 3, 1,222 cells changed against 4,150) and the record (19 of 19) passed with every
other check: setup +9.6 ps at SS, hold +7.1 ps at FF, as in the record run.

Revision with the routed repair aiming at 16 ps
-----------------------------------------------

Release 1.1's aim kept the revision's setup within 5 ps of release 1.0's +15.4 ps, and
the runs above read +9.6 ps. Commit d840449 makes the routed repair aim at 16 ps
(``release-1.1-aims.rst``, R1); the base is unchanged. Whole run with ``--record`` on
that revision, at ``-j 11``::

    SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +18.4 ps at SS (tready into ``u_counters.beat_q``), hold +7.1 ps at FF, IR drop
0.84% on VDD and 0.87% on VSS, power 332.41 mW, frozen: 0 changes, 856 cells added and
373 moved (1,229, at most 4,150), 55 removed, 325 resized, 2,086 nets rerouted. Its own
checks passed: equiv-eco EQUIVALENT, check-floorplan-eco, flat timing +17.2 ps setup at
SS and +7.9 ps hold at FF (FLAT PASS), and targets-eco (SLVT 6.0% of the top, M7
reservation 33.36%).

Its release run, in the working checkout at commit 06dc107 with the slice's release run
in ``build/signoff/hje_slice`` and the lock compared, at ``-j 12`` (21 minutes)::

    SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock (2 of 2), frozen (4 of 4), levels, goals (3 of 3, 1,229 cells changed against
4,150) and the record (19 of 19) passed with every other check: setup +18.4 ps at SS,
hold +7.1 ps at FF. This revision, with the base of 856a912, is release 1.1.

Hand-off
--------

``make handoff`` in the working checkout at commit 5f0a845, and again at 06dc107 on the
revision of d840449, built both revisions' views
(GDS, LEF, Liberty at SS, FF and TT each from a session of its own, netlist, SPEF, SDCs
of both modes, pin table) and the slice's, in ``build/handoff/``. The revision's pin
table lists the 434 result pins that moved with their old and new places; on the north
edge they lie at x = 303.95 to 356.18 um.

Figures against release 1.0
---------------------------

Release 1.1's figures are those of the record runs above (commit 856a912 for the slice and
the top, d840449 for the revision) and of the project's own checks on the same layouts,
with the hold cells counted in ``scan-hold.rst``. Release 1.0's are those of the README
that declared release 1.0 (commit 3e80578, on the design of 5edf365). Its shift setup,
hold cell and power figures and its per-rail drops come from the records that compare the
two releases (this record, ``scan-hold.rst`` and ``eco-revision.rst``) and from
``slice-signoff.rst``.

=====================================  ===============================  ===============================
Figure                                 Release 1.1                      Release 1.0
=====================================  ===============================  ===============================
Setup at SS, slice / top               +104.5 / +26.5 ps                +60.4 / +30.5 ps
Hold at FF, slice / top                +10.8 / +10.0 ps                 +9.8 / +8.8 ps
Flat timing of the base, setup / hold  +35.8 / +10.3 ps                 +22.1 / +9.2 ps
Setup at SS, revision                  +18.4 ps                         +15.4 ps
Hold at FF, revision                   +7.1 ps                          +4.1 ps
Flat timing of the revision            +17.2 / +7.9 ps                  +5.6 / +4.6 ps
Shift setup at SS, slice               +6,173.9 ps                      +6,225.3 ps
Shift setup at SS, top and revision    +4,297.6 ps                      +4,262.2 ps
Hold cells on scan links, slice / top  299 / 443                        7,476 / 8,116
Functional hold cells, slice / top     798 / 2,064                      735 / 1,944
ECO cells added or moved (bound)       1,229 (4,150)                    1,199 (4,868)
SLVT share, slice / top / revision     1.8% / 5.0% / 6.0%               0.7% / 4.4% / 5.2%
Slice utilization (sign-off's)         52.3% (75.6%)                    51.6% (74.1%)
Slice outline                          174.53 x 105.84 um, 18,472 um2   171.94 x 112.32 um, 19,312 um2
Engine outline                         356.50 x 299.16 um, 106,649 um2  350.35 x 314.28 um, 110,109 um2
Engine width over height               1.192                            1.115
IR drop, slice                         0.43% (VDD), 0.42% (VSS)         0.41% and 0.49%
IR drop, top                           0.74% (VDD), 0.50% (VSS)         0.59% and 0.51%
IR drop, revision                      0.84% (VDD), 0.87% (VSS)         0.86% and 0.88%
Power at TT, slice                     49.30 mW                         49.22 mW
Power at TT, engine / revision         331.69 / 332.41 mW               331.19 / 332.04 mW
Placed cells, engine                   152,655                          187,734
Placed cells, revision                 153,456                          188,529
=====================================  ===============================  ===============================

Misses and weaknesses
---------------------

- Scan shift setup at SS is within the 10 ns shift period by more than 4 ns everywhere,
  but below release 1.0's figure by more than 5 ps: in the slice +6,173.9 ps against
  +6,225.3 ps. The worst shift path is the clock-to-output of a record output register
  (``match_record[46]``, 0.532 ns against 0.483 ns for release 1.0's worst), through an
  inverter pair that placement's repair put on its net in the new outline, against the
  3.5 ns output budget. The same path has over 200 ps of slack in functional mode, so
  repair has no reason to speed it up. One attempt was made (``release-1.1-aims.rst``,
  S1). The slice's clock stage repaired its outputs 220 ps tighter, which met the aim at
  the slice (+6,243.2 ps), but the top laid out again on the new slice views changed the
  cone from tready to the output clock gate, and the revision on it ended at -72.3 ps in
  the flow. Copying the whole cone and mending the lanes' blockages brought it to +5.2 ps
  with a clean route, still under release 1.0's +15.4 ps by more than 5 ps. S1 is not in
  the release, because the revision's path from tready to the merge's output clock gate
  on a new top limits it. The top's shift setup (+4,297.6 ps) is better than release
  1.0's (+4,262.2 ps). Every other setup and hold figure of both modes at both levels is
  within 5 ps of release 1.0's or better. The revision's setup, +9.6 ps at the first
  sign-off, is +18.4 ps with its routed repair aiming at 16 ps.
- Power did not fall: the slice reads 49.30 mW (49.22 in release 1.0) and the engine
  331.69 mW (331.19). The 7,100 fewer hold cells a slice saved little at the workload
  (the macros take 38.2 mW of a slice's 49.3), and the repair that aims at 60 ps of setup
  doubled the slice's SLVT cells (482 against 246).
- Global routing of the top ends with 6 edges of overflow (release 1.0: 17), each one
  track over its derated capacity, which detailed routing closes.
- The corrected planned size is 152,655 cells, 38% over the original estimate of 111,000.
- The RTL checks arm only after a reset held for four cycles, so a start state is not
  judged before its first reset.
- One mutant survives in the slice (the bucket pointer written during reset). It differs
  at the outputs only after a reset of a single clock edge, shorter than the
  specification's minimum.
- Each DRC draw reads a sample of windows.
- Sign-off's rtl check leaves one bucket-hash bit to random runs, which equivalence
  checking proves (``top-equivalence.rst``).
