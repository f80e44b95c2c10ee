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

Third run, commit bcfc118: base frozen
--------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit bcfc118 with an empty
``build/``. This run adds the top's eqcheck proof, the outline goals of both levels, and
the ECO revision with its own sign-off and checks. It rebuilt both levels and the revision
to the same layouts as the working build, byte for byte (the final DEFs' sha256 agree:
slice fdc6ed927e62c222, top f4732e2b2f9451af, revision 36033fa28c1d36d9), and took about
75 minutes::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: FAIL (SIGNOFF FAIL hje_eco (not signed off): 26 passed; failed: grid, ir, record; open: slack; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: FAIL

The lock check had nothing to compare in the clone, as in CI; in the working checkout it
passes. Both levels' goals passed, among them the outlines (slice 19,312 um2 against
19,320, engine 110,108.6 um2 against 110,120), and the record check found the top's
figures within 2% of ``runs/signoff.csv``. The base's figures are those of run 10 and the
second run. This commit is the base revision and the ECO's start.

The revision failed its grid check (rail via stacks removed with the cut straps, fixed in
fd81a45, ``eco-revision.rst``), its IR check (which needs the grid in one piece) and its
record check (no row yet); its slack is open with the two port misses and flat timing
fails on them. ``targets-eco`` was added after this run.

Fourth run, commit 9325649: the revision's run 8
------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 9325649 with an empty ``build/``
took 77 minutes. It rebuilt the slice, the top and the ECO revision's run 8 byte for byte
(final DEFs: slice fdc6ed927e62c222, top f4732e2b2f9451af, revision 3d29cc349f6a7112, the
last equal to the working build's run 8)::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF OPEN hje_eco (not signed off): 29 passed; open: slack; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: FAIL
    targets-eco: PASS

The revision's slack was open on its pending rows (tready -103.1 ps at SS and -8.9 ps at
TT, tkeep -64.3 ps), as in run 8's own record. The verdict line then read PASS for a run
that ended SIGNOFF OPEN, since it went by the exit status; from commit 1f865f4 such a run
reads OPEN and fails the target.

Fifth run, commit a5ecd09: the revision's run 17
-------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit a5ecd09 with an empty ``build/``
took 70 minutes. It rebuilt all three layouts byte for byte (final DEFs: slice
fdc6ed927e62c222, top f4732e2b2f9451af, revision ce034590d7888cb4, the last equal to the
working build's run 17)::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: OPEN (SIGNOFF OPEN hje_eco (not signed off): 29 passed; open: slack; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: FAIL
    targets-eco: PASS

The revision's slack is open on its one pending row (tready, -7.4 ps at SS), its record
check passed against run 17's figures (19 of 19), and flat timing of the revision fails
as pending (setup -31.8 ps at SS on result outputs). The target failed, as it must while a
level is not at SIGNOFF PASS.

Sixth run, commit db6d0cd: the revision's run 22
------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit db6d0cd with an empty ``build/``
took 66 minutes. It rebuilt all three layouts byte for byte (final DEFs: slice
fdc6ed927e62c222, top f4732e2b2f9451af, revision c72e4a1b31c68751, the last equal to the
working build's run 22)::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: FAIL (SIGNOFF FAIL hje (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: FAIL (SIGNOFF FAIL hje_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    targets-eco: PASS

Both tops failed only their record check, on one figure each::

    fail power_mw: 331.19, recorded as 134.32 (within 2.69)
    fail power_mw: 332.04, recorded as 135.17 (within 2.7)

The recorded figures were wrong, not the runs: they came from runs without a run of the
slice's own in the same build folder, in which the power check counts the slices at
nothing (``eco-revision.rst``). Every other check of the revision passed, among them
slack (setup +15.4 ps at SS, hold +4.1 ps at FF), levels, frozen, IR (0.86% and 0.88%),
DRC and LVS, and so did its own checks: eqcheck EQUIVALENT, flat timing +5.6 ps setup at
SS and +4.6 ps hold at FF, and the targets (SLVT 5.2% of the top's 53,533 cells, M7
reservation 33.36% with none of its tracks crossed, drop summed per rail 0.97% and 0.89%).
The power figures were then written again from runs with the slice's run present (next
commit); this run was not repeated on that commit, whose layouts and configurations are
the same.

Seventh run, commit 3e80578: release 1.0
----------------------------------------

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 3e80578 (the layouts and
configurations of 5edf365) with an empty ``build/`` took 57 minutes. It rebuilt all three
layouts byte for byte (final DEFs: slice fdc6ed927e62c222, top f4732e2b2f9451af,
revision c72e4a1b31c68751) and every verdict passed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    targets-eco: PASS

The record checks of both tops passed against the power figures written again at 5edf365.

Eighth run, commit 58f6872: release 1.1
---------------------------------------

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 58f6872 (the layouts and
configurations of design commit 856a912) with an empty ``build/`` took 63 minutes. It
rebuilt all three layouts byte for byte against the working checkout (final DEFs, first
16 hex digits of SHA-256: slice acead09ad9816676, top df494a1558709702, revision
c93379607cb85d6b) and every verdict passed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    targets-eco: PASS

The figures in its three ``report.json`` files equal the record runs' of
``release-1.1.rst``: setup at SS +104.5 / +26.5 / +9.6 ps and hold at FF +10.8 / +10.0 /
+7.1 ps (slice / top / revision), shift setup at SS +6,173.9 / +4,297.6 / +4,297.6 ps,
IR drop 0.43% / 0.74% / 0.87%, power 49.30 / 331.69 / 332.41 mW, DRC 0 at each level.
Flat timing: base +35.8 ps setup at SS and +10.3 ps hold at FF, revision +12.5 and
+7.9 ps. The record checks of all three levels passed against ``signoff.csv``.

Ninth run, commit d10713c: release 1.1 with the revision at the 16 ps aim
-------------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit d10713c (the design of
d840449, with ``signoff.csv`` holding the revision's figures at the 16 ps aim) with an
empty ``build/`` took 63 minutes. It rebuilt all three layouts byte for byte against the
working checkout (final DEFs, first 16 hex digits of SHA-256: slice acead09ad9816676 and
top df494a1558709702, as in the eighth run; revision 698b66c438e8d5ec) and every verdict
passed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    targets-eco: PASS

The revision's figures equal its record run's (``release-1.1.rst``): setup +18.4 ps at
SS, hold +7.1 ps at FF, 1,229 cells changed, IR drop 0.87%, 332.41 mW; flat timing
+17.2 ps setup at SS and +7.9 ps hold at FF. The record checks of all three levels
passed (the revision's 19 of 19).

Tenth run, commit e979b1c: release 1.2
--------------------------------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit e979b1c with an empty
``build/`` took 111 minutes, with the machine shared for part of it (the build was held
for about 18 minutes while a release run of the working checkout finished, so that no
two sign-off runs overlapped). It rebuilt all five layouts byte for byte against the
working checkout (final DEFs, first 16 hex digits of SHA-256: slice acead09ad9816676,
top df494a1558709702 and revision 698b66c438e8d5ec, release 1.1's; the derivative's
slice a7d77be8bc131493 and top 0ec433f7940ee1f6) and every verdict passed::

    signoff-hje_slice: PASS (SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    signoff-hje: PASS (SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top: PASS
    check-floorplan: PASS
    reset-check: PASS
    scan-shift-slice: PASS
    scan-shift-top: PASS
    flat-timing: PASS
    probe-latency: PASS
    targets: PASS
    signoff-hje_eco: PASS (SIGNOFF PASS hje_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults)
    equiv-eco: PASS
    check-floorplan-eco: PASS
    flat-timing-eco: PASS
    targets-eco: PASS
    signoff-hje_4way_slice: PASS (SIGNOFF PASS hje_4way_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults)
    signoff-hje_4way: PASS (SIGNOFF PASS hje_4way: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults)
    equiv-top_4way: PASS
    check-floorplan_4way: PASS
    reset-check_4way: PASS
    scan-shift-slice_4way: PASS
    scan-shift-top_4way: PASS
    flat-timing_4way: PASS
    probe-latency_4way: PASS
    targets_4way: PASS

The record checks of all five levels passed against ``runs/signoff.csv``. The lock was
not compared, since the clone has no shared lock beside it.

Eleventh run, commit 07e8b34: release 1.3
-----------------------------------------

``make signoff SIGNOFF="signoff run -j 12 --release"`` in a fresh clone of commit 07e8b34,
placed beside the lock, with an empty ``build/``, took 88 minutes. Both configurations'
layouts were built first by ``make layouts`` and ``make DERIVATIVE=4way layouts`` side by
side, which ``make signoff`` then found up to date. All five layouts came out byte for byte
as the working checkout's (final DEFs, first 16 hex digits of SHA-256: slice
acead09ad9816676, top 51ffc132645102bb, revision 9fdb3448afa9dfcc, derivative's slice
a7d77be8bc131493, derivative's top 5142319813bee275; the slices' are release 1.2's). With
``--release`` each sign-off run compared the lock and the record and applied the release
bars, and all 28 verdicts passed (``release-1.3.rst``, ``release-1.3-excerpts.txt``): the
five runs gave 29, 30, 31, 29 and 30 checks.

Twelfth run, commit 54fff8e: release 1.4
----------------------------------------

``make signoff SIGNOFF="signoff run -j 12 --release"`` in a fresh clone of commit 54fff8e,
placed beside the lock, with an empty ``build/``, took 107 minutes, the layouts built
one configuration after the other by ``make signoff`` itself. All five layouts came out
byte for byte as the working checkout's (slice c02c7c6a46443486, top 9d87b1dc03200cc2, revision 032eb7490dd9f398, derivative's slice 553a8dd5909cd5d7 and top bf3be59ca4321406). Of the 28 verdicts 26
passed; the derivative's two sign-off runs failed with ``--release`` on the die-area goals
that ``signoff/pending`` lists (``release-1.4.rst``, ``release-1.4-excerpts.txt``).
