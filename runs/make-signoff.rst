Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 6c2bb6e with an empty
``build/``. It synthesized and proved the slice, took it to GDS and its views,
synthesized the top against them, took the top to GDS, and ran both whole sign-off runs
and the project's own checks, in 37 minutes. The layouts came out the same as the ones
that the earlier runs judged: every DEF of both levels (placement, routing, final) and
both synthesized netlists equal those of the working build byte for byte, and only the
GDS headers' dates differ. Sign-off's record check held both levels' main figures to
``runs/signoff.csv`` within 2%.

``build/verdicts/all.txt``::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS

Some figures of the own checks from that run: flat timing setup +22.1 ps at SS and hold
+9.2 ps at FF in both modes; the scan shift flushed all 21 top chains through the slices
(3,046 shifts, no wrong bit); the reset check saw no unknown control output in 8,181
``clk`` and 678 ``pclk`` samples over three seeds; the probe latency was 7 cycles at each
slice. The slice's sign-off output is in ``hje_slice_signoff_excerpt.txt``; the top's
figures equal run 10's (``hje_signoff_excerpt.txt``).

A dry run of ``.ci/run`` in another fresh clone (commit d4cdca7, empty ``HOME``, only
``PATH`` and the kit's variables set) exited 0 after 20 minutes.

Second run, commit f899daf
--------------------------

``make signoff`` (``SIGNOFF_JOBS=3``) ran again in a fresh checkout of commit f899daf
with an empty ``build/``, which adds ``make handoff`` and the top's views to 6c2bb6e. The
flow stages of both levels took about three minutes; the two sign-off runs at ``-j 3``
and the own checks took the rest of its 75 minutes. Every verdict was the same::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS

The slack of both levels in every mode and corner, the IR drop (slice 0.49%, top 0.59%),
the power (49.2 and 331.2 mW), flat timing (+22.1 ps setup at SS, +9.2 ps hold at FF) and
the targets equal run 10's figures. A dry run of ``.ci/run`` in another fresh clone of
f899daf (empty ``HOME``, only ``PATH`` and the kit's variables set) exited 0 after 18
minutes.
