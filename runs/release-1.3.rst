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
