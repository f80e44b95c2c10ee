Release 1.3: record and release runs
====================================

Release 1.3 is the design at commit 5d1ebad: release 1.2's RTL, slices and base
netlists, with one more M7 supply strap pair in every top and the revision's script
adjusted around it (later commits change only records and documents). It is rebuilt by
``git checkout 07e8b34`` and ``make signoff`` in an empty build folder (section Clean
checkout).

What the release changes
------------------------

- A check of the static drop over the whole engine, ``make engine-ir``, which sign-off's
  per-level analyses do not give. It measured release 1.2 at 27.19 mV (VDD) and 27.55 mV
  (VSS) in ``hje`` and ``hje_eco`` and 30.81 and 31.98 mV in ``hje_4way``, against 21 mV
  (``engine-drop.rst``). It runs for the three tops in ``make signoff``.
- One regular M7 pair through the revision's column over the east slices of each top,
  added as metal only after the routed repair (``flow/hje/column_straps.tcl``). The
  base's netlist, placement, clock tree and signal wiring equal release 1.2's
  (``make compare-base``), and the drop reads 4.57 and 4.52 mV in ``hje`` and
  ``hje_eco`` and 6.88 and 6.47 mV in ``hje_4way`` (``column-straps.rst``).
- The revision keeps the pair whole, leaves its tracks and the gap between its straps
  empty (492 free tracks of 519), and buffers each fanned group's wire to its foot buffer
  apart from the group's source.
- The review of the change (``doc/design_review.rst``, R1 to R13) and D2's outcome.
- The derivative's die-area goals in the limits, copied in unchanged.

Record runs
-----------

Whole ``signoff run`` calls in the working checkout on the layouts of commit c564716 (5d1ebad adds only a comparison script), one
at a time at ``-j 8``, each into its own default folder ``build/signoff/NAME``; the tops
with ``--record``.

====================  ===========================================================================
Run                   Verdict
====================  ===========================================================================
``hje_slice``         SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
                      levels, faults
``hje``,              SIGNOFF PASS hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
``--record``          record
``hje_eco``,          SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults,
``--record``          record
``hje_4way_slice``    SIGNOFF PASS hje_4way_slice: 29 passed; not applicable: frozen, antenna,
                      rebuilt, levels, faults
``hje_4way``,         SIGNOFF PASS hje_4way: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                      record
``--record``
====================  ===========================================================================

``hje``'s record figures came out equal to release 1.2's, so ``runs/signoff.csv`` did not
change for it. ``hje_eco``'s changed in cell area (7,606.93 to 7,607.28 um2), cells added
or moved (1,229 to 1,261), hold (+7.1 to +7.3 ps), power (332.413 to 332.426 mW), setup
(+18.4 to +26.1 ps) and wire length (712,865 to 712,924 um). ``hje_4way``'s came out equal to release 1.2's as well.

The project's own checks on the same layouts all passed: equivalence of the revision's
netlist with the RTL, ``check-floorplan`` of all three tops, flat timing of all three
(``hje`` +35.8 ps setup and +10.3 ps hold, ``hje_eco`` +12.3 and +7.9 ps, ``hje_4way``
+38.7 and +9.3 ps), the targets of each, and ``engine-ir`` of each (above).

Clean checkout
--------------

``make signoff SIGNOFF="signoff run -j 12 --release"`` in a fresh clone of 07e8b34 with an
empty ``build/``, beside the lock so that it was compared, took 88 minutes, the five
layouts built first as two ``make layouts`` calls side by side (base and derivative, 4
minutes). It rebuilt all five layouts to the working checkout's final DEFs (first 16 hex
digits of SHA-256: slice acead09ad9816676, top 51ffc132645102bb, revision
9fdb3448afa9dfcc, derivative's slice a7d77be8bc131493 and top 5142319813bee275), so its
sign-off runs are the release runs of release 1.3, and every verdict passed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults)
    signoff-hje_4way_slice: PASS (SIGNOFF PASS hje_4way_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    signoff-hje_4way: PASS (SIGNOFF PASS hje_4way: 30 passed; not applicable: frozen, antenna, rebuilt, faults)

and every own check of the three configurations: equivalence of both tops and of the
revision, ``check-floorplan``, the reset check, both scan shifts, flat timing,
``engine-ir`` (4.57 / 4.52 mV for ``hje`` and ``hje_eco``, 6.88 / 6.47 mV for
``hje_4way``), probe latency and the targets. The lock (3 items, 2 for the revision) and
the record (17 to 19 items) passed in each run, and the release bars with them.
Excerpts are in ``release-1.3-excerpts.txt``.

Status and misses
-----------------

This was the README's status while release 1.3 was current. Release 1.4 lays out every
level again on the mended slice RTL (``release-1.4.rst``), so the figures below no longer
describe the current layouts.


Release 1.3 is the design at commit 5d1ebad (later commits change only records and
documents), and ``runs/release-1.3.rst`` gives its runs. Earlier releases' status and
misses are in their records (``runs/release-1.0.rst`` to ``runs/release-1.2.rst``). Closed:

- The engine-wide static drop (review D2). Release 1.2 measured 27.19 mV (VDD) and
  27.55 mV (VSS) in ``hje`` and ``hje_eco`` and up to 31.98 mV in ``hje_4way``, against
  21 mV, in the east slices' tables under the revision's column
  (``runs/engine-drop.rst``). One M7 supply pair now runs through that column in every
  top, and the drop reads 4.57 and 4.52 mV (0.65%) in ``hje`` and ``hje_eco`` and
  6.88 and 6.47 mV (0.98%) in ``hje_4way`` (``runs/column-straps.rst``). ``make signoff`` runs the check for
  the three tops.
- The base's netlist, placement, clock tree and signal wiring equal release 1.2's
  (``make compare-base``); the pair goes in as metal only after the routed repair, and
  the base signs off with the same figures as before.
- The revision keeps the pair whole and puts its 434 pins on the 492 tracks left. Its
  hardest paths, ``m_axis_res_tready`` into the merge's clock-gate enables, keep their
  lanes and pass by 29.6 ps at SS (release 1.2's worst ``tready`` path, into
  ``u_counters.beat_q``, passed by 18.4 ps; it now has 36.6 ps), and 866 cells are added
  and 395 moved, 1,261 of the 4,150 allowed.
- Every configuration gives SIGNOFF PASS, with every own check passing. The record runs
  gave ``hje_slice`` 29 checks, ``hje`` 29, ``hje_eco`` 30, ``hje_4way_slice`` 29 and
  ``hje_4way`` 29, and the figures of ``hje`` and ``hje_4way`` equal release 1.2's.
  ``make signoff`` with ``--release`` from a clean checkout of 07e8b34 (88 minutes)
  rebuilt all five layouts byte for byte and gave SIGNOFF PASS with the lock compared
  (29, 30, 31, 29 and 30 checks), and every own check passed (``runs/release-1.3.rst``).
  Release 1.3 is rebuilt from 07e8b34.
- The review of the change (``doc/design_review.rst``, R1 to R13) is answered there; the
  serious finding, R1, on the pair's coupling into the frozen base's timing, is closed by
  the base's sign-off with the pair in place.

Open:

- Global route of the derivative's slice ends with 52 edges one track over the adjusted
  capacity at the tables' pin edges, and of its top with 8 (one short of real tracks, in
  the column channel). Detailed routing closes both with no violation.
- One mutant survives in the slice, at both three and four ways (the bucket pointer
  written during reset, ``rtl/hje_slice.sv`` line 202). It differs at the outputs only
  after a reset of a single clock edge, shorter than the specification's minimum. A test
  that holds ``rst_n`` for one edge in the middle of traffic and then checks the table
  contents would kill it, but the locked bench keeps to the minimum reset length.
- The derivative is 1.262 wide to high, in the upper half of the allowed range, because
  the row of four table pairs sets the slice's width.
- The engine-wide check reads 20% more than sign-off on a slice alone (the kit's RC
  settings against sign-off's resistances), runs at the typical corner only, and draws
  each macro's current at its pins (``runs/engine-drop.rst``).
- In ``hje_4way`` the two-thirds rule put the pair one period east of the place that
  measured 0.26 mV better; both are far inside the limit, and the rule was kept.
- The revision's flat timing reads +12.3 ps of setup, 4.9 ps below release 1.2's +17.2 ps
  and so just inside the 5 ps allowed, on ``s_axis_r_tready`` (the ingest ready output,
  away from the column), after the routed repair took a different course.
- The engine and its revision keep release 1.1's misses (``runs/release-1.1.rst``, section
  Misses and weaknesses): the slice's shift setup below release 1.0's, power that did not
  fall, the top's global route overflow, the planned size over the original estimate, and
  the limits of the RTL checks, the mutants and the DRC draws.
