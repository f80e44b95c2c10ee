Release 1.4: record and release runs
====================================

Release 1.4 is the design at commit 6c40326: release 1.3's engine and derivative with the
slice's window carried by each probe through the input buffer, every level laid out
again from the same scripts, the revision's script adjusted to the new base, and each
top's LEF leaving the chip's M7 stripes free (later commits change only records and
documents). It is rebuilt by ``git checkout 54fff8e`` and ``make signoff`` in an empty
build folder (section Clean checkout).

What the release changes
------------------------

- A window write no longer reaches probes that popped before it and wait in the input
  buffer behind a stalled result port. Each probe takes ``cfg_window`` into its buffer
  entry with the rest of the probe and carries it to the read stage. The lock's bench
  phase for this case failed on release 1.3 (27 of 45 records) and passes at all four
  levels (``window-and-lef.rst``).
- The carried window adds 224 flops a slice, and each slice outline is derived again
  for 52%: 177.12 x 105.84 um in an engine of 362.64 x 299.16 um, and at four ways
  193.97 x 116.64 um in 396.43 x 320.76 um. The derivative's two locked die-area goals
  keep release 1.2's outlines and are listed in ``signoff/pending``.
- Each top's LEF obstructs M7 only over the top's own tracks, with the reserved stripes
  free and every M7 pin clear, and ``make handoff`` checks it (``scripts/check_lef_m7.py``).
- The revision moves the other loads of each fanned group's shared net behind a buffer
  of their own and lets the router go on once after the routed repair (E4 in
  ``window-and-lef.rst``).
- The documents close seven gaps in the interface and the integration notes (tkeep
  during a core reset, the skid buffer, the STATUS bounds, CORE_READY, the beats a
  queue takes, stopping a clock) and the README's probe latency.

Record runs
-----------

Whole ``signoff run`` calls in the working checkout on the layouts of commit 6c40326,
one at a time at ``-j 12``, each into its own default folder ``build/signoff/NAME``,
all five with ``--record``.

====================  ===========================================================================
Run                   Verdict
====================  ===========================================================================
``hje_slice``         SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                      levels, faults, record
``hje``               SIGNOFF PASS hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                      record
``hje_eco``           SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults,
                      record
``hje_4way_slice``    SIGNOFF OPEN hje_4way_slice (not signed off): 27 passed; open: goals; not
                      applicable: frozen, antenna, rebuilt, levels, faults, record
``hje_4way``          SIGNOFF OPEN hje_4way (not signed off): 27 passed; open: levels, goals; not
                      applicable: frozen, antenna, rebuilt, faults, record
====================  ===========================================================================

The two OPEN verdicts are the derivative's die-area goals in ``signoff/pending``
(22,624 um2 against 22,410 and 127,160 um2 against 126,430); the top's levels check
follows its slice's verdict. Each level's main figures against release 1.3's:

===================  ==================  ==================  ==================  =============
Level                Setup at SS (ps)    Hold at FF (ps)     Shift setup (ps)    IR VDD / VSS
===================  ==================  ==================  ==================  =============
``hje_slice``        +105.2 (+104.5)     +9.4 (+10.8)        +6,188.3            0.50 / 0.88%
``hje``              +47.7 (+26.5)       +9.5 (+10.0)        +4,302.7            0.64 / 0.57%
``hje_eco``          +11.4 (+26.1)       +5.7 (+7.3)         +4,302.7            0.64 / 0.57%
``hje_4way_slice``   +101.8 (+99.8)      +9.8 (+11.0)        +6,244.5            0.50 / 0.60%
``hje_4way``         +16.4 (+45.7)       +8.9 (+8.0)         +4,322.4            0.75 / 0.83%
===================  ==================  ==================  ==================  =============

Power at TT on the workload: slice 49.35 mW, engine 331.56 mW, revision 332.31 mW,
four-way slice 62.78 mW and engine 385.86 mW. The revision adds or moves 1,274 cells of
the 4,150 allowed, and its frozen check finds ports, logic, clock tree and outline
unchanged.

The project's own checks on the same layouts: flat timing of the three tops (``hje``
+39.8 ps setup and +10.0 ps hold at FF, ``hje_eco`` +17.4 and +6.2 ps, ``hje_4way``
+23.5 and +8.1 ps), ``check-floorplan`` of all three (slice utilization 52.0% and 51.9%,
aspect 1.212 and 1.236, M7 reserved 33.4%), equivalence of both tops and the revision,
the targets of the base and the revision, and ``engine-ir`` of the three tops: 7.21 mV
(VDD) and 7.85 mV (VSS) in ``hje`` and ``hje_eco``, 7.06 and 7.10 mV in ``hje_4way``,
each in ``u_slice3``'s tables (release 1.3: 4.57 / 4.52 and 6.88 / 6.47 mV). The drop
maps are ``engine_drop_hje_1.4.png`` and ``engine_drop_hje_4way_1.4.png``. The base's
drop rose with the slices' M6 pins now ending 5.2 um further east of the column's pair
(356.400 against 351.216 um), which stayed at 336.424 um. ``make handoff`` built every view and its LEF check passed on all three tops
(``window-and-lef.rst``).

Clean checkout
--------------

``make signoff SIGNOFF="signoff run -j 12 --release"`` in a fresh clone of 54fff8e beside
the lock, so that it was compared, with an empty ``build/``, took 107 minutes and
exited with 2. It rebuilt all five layouts to the working checkout's final DEFs (first
16 hex digits of SHA-256: slice c02c7c6a46443486, top 9d87b1dc03200cc2, revision 032eb7490dd9f398, derivative's slice 553a8dd5909cd5d7 and top bf3be59ca4321406), so its sign-off runs are the release runs of
release 1.4. Of the 28 verdicts 26 passed and 2 failed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    engine-ir: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    engine-ir-eco: PASS
    targets-eco: PASS
    signoff-hje_4way_slice: FAIL (SIGNOFF FAIL hje_4way_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults)
    signoff-hje_4way: FAIL (SIGNOFF FAIL hje_4way (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults)
    equiv-top_4way: PASS
    check-floorplan_4way: PASS
    reset-check_4way: PASS
    scan-shift-slice_4way: PASS
    scan-shift-top_4way: PASS
    flat-timing_4way: PASS
    engine-ir_4way: PASS
    probe-latency_4way: PASS
    targets_4way: PASS

The two failures are the derivative's sign-off runs: with ``--release`` an open item
fails, and their only open items are the die-area goals in ``signoff/pending`` (and at
the top the levels check, which follows the slice's verdict). Every own check of the
three configurations passed. Excerpts are in ``release-1.4-excerpts.txt``.
