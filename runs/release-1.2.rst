Release 1.2: record and release runs
====================================

Release 1.2 is the design at commit eeb49a5: release 1.1's engine and ECO revision
unchanged, and the four-way derivative (later commits change only records and
documents). It is rebuilt from commit e979b1c by ``git checkout e979b1c`` and ``make
signoff`` in an empty build folder, which rebuilds all five layouts, release 1.1's three
among them (section Clean checkout). Its status and misses at the time it
was current follow (section Status and misses).

What the release adds
---------------------

- ``WAYS`` by a define. ``rtl/hje_pkg.sv`` takes ``WAYS`` from ``HJE_WAYS`` (3 by default),
  which the derivative's design descriptions set to 4 for synthesis, equivalence and the
  bench. At the default both levels' synthesized netlists equal release 1.1's, and
  ``make signoff`` rebuilds release 1.1's three final layouts byte for byte. The bench's
  vectors are generated again at four ways (``tests/cases/ways4/``), and the slice's bench
  also runs a full burst of 4, 4 and 3 matches (``tests/cases/ways4_burst/``).
- Plan and review. The specification's Four-way derivative section derives the slice
  (195.70 x 114.48 um at 52%) and the engine (399.50 x 316.44 um, 1.262). The review of
  that plan against the requirements found six points (``doc/design_review.rst``, D1 to
  D6). D1, a throughput loss at a full burst from the room flag, was not reproduced on
  the RTL (1,000 tuples per 1,000 cycles on that burst). D2 is open (the README's Status
  section), and the rest are answered in the specification or by ``make way-paths``.
- Layout. The slice plans 13.9% growth from synthesis to the final stage (11.4% at three
  ways left the first trial at 53.1%). The band keeps release 1.1's 66.96 um, because
  sized by area it came to 60.48 um and global route overflowed 54 edges across it (8
  with the band kept). Trials and figures are in ``derivative-4way.rst``.

All runs below are whole ``signoff run`` calls in the working checkout, one at a time, at
``-j 10`` to ``-j 12``, each into its own default folder ``build/signoff/NAME``.

Released engine and revision
----------------------------

The layouts in the working checkout were release 1.1's (final DEF SHA-256 prefixes
acead09ad9816676, df494a1558709702 and 698b66c438e8d5ec). After the RTL took ``WAYS``
from a define, both levels were synthesized again and their netlists compared equal to
release 1.1's byte for byte, and the three release runs went on those layouts:

================  ========  =================================================================
Configuration     Commit    Verdict
================  ========  =================================================================
``hje_slice``     4034fdf   SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna,
                            rebuilt, levels, faults
``hje``           d240360   SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna,
                            rebuilt, faults
``hje_eco``       57fd6fb   SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt,
                            faults
================  ========  =================================================================

The lock (with the two new limits files) and the record against release 1.1's figures
passed in each. The commits between them and the release commit eeb49a5 change nothing
that these runs read for these configurations: the RTL, the bench and the engine's
vectors, the design descriptions and sign-off configurations of the three, the
constraints, the pending list and the layouts are the same, and ``runs/signoff.csv``
gains only the derivative's rows (``git diff 4034fdf eeb49a5`` touches the derivative's
files, the Makefile, ``flow/flow.mk``'s report target, own checks, tests, records and
documents). ``make signoff`` from a clean checkout rebuilt the three layouts to the same
DEFs (below).

Derivative
----------

The derivative's first whole run of the top was killed when the machine ran out of disk
space (the build cache held old runs, which were deleted), and the second when it ran
out of memory beside a CI run in another checkout; neither got to a verdict. The third
stood alone. Its bench also failed once on the bench's limit of 12 runs, with the
full-burst run added to the top's bench as a thirteenth; that run now stays on the
slice level's bench.

====================  ========  ==========================================================
Run                   Commit    Verdict
====================  ========  ==========================================================
``hje_4way_slice``,   e3e3964   SIGNOFF PASS hje_4way_slice: 27 passed; not applicable:
``--record``                    frozen, antenna, rebuilt, levels, goals, faults, record
``hje_4way``,         cb32186   SIGNOFF PASS hje_4way: 29 passed; not applicable: frozen,
``--record``                    antenna, rebuilt, faults, record
``hje_4way_slice``,   eeb49a5   SIGNOFF PASS hje_4way_slice: 28 passed; not applicable:
``--release``                   frozen, antenna, rebuilt, levels, goals, faults
``hje_4way``,         e979b1c   SIGNOFF PASS hje_4way: 30 passed; not applicable: frozen,
``--release``                   antenna, rebuilt, faults
====================  ========  ==========================================================

Main figures of the record runs:

=======================================  ===================  ===================
Figure                                   ``hje_4way_slice``   ``hje_4way``
=======================================  ===================  ===================
setup at SS, func                        +99.8 ps             +45.7 ps
hold at FF, func                         +11.0 ps             +8.0 ps
setup at SS, shift                       +6,212.7 ps          +4,309.4 ps
worst setup path ends at                 ``emit_match[2]``    ``s_axis_tready``
power at TT, workload                    63.02 mW             387.04 mW
IR drop, VDD and VSS                     0.55%, 0.47% (2%)    0.77%, 0.56% (1%)
mutants caught                           29 of 30             30 of 30
die area                                 22,403 um2           126,418 um2
=======================================  ===================  ===================

Both release runs passed the lock and the record (17 and 18 items), and the top's goal
(``bench_slice_tuples_per_kcycle`` 1000, at least 1000). Excerpts of all five release
runs are in ``release-1.2-excerpts.txt``. The surviving mutant of the slice holds the bucket pointer's reset at 0
(``rtl/hje_slice.sv`` line 202), as in the engine's slice.

The project's own checks on the same layouts (``make DERIVATIVE=4way ...``): equivalence checking
of the synthesized slice and of the final top EQUIVALENT; ``check-floorplan`` at the final
stage all rules passed (51.9% within one point, 8 tables in 4 mirrored pairs, channels
2.16 and 10.80 um, 1.262 wide to high, 33.4% of M7 reserved, pin sides, 21 chains
covering every scan flop); the reset check 0 errors on three seeds; both scan shifts
SCAN SHIFT PASS (4 chains of 2,146 flops, 21 chains); flat timing FLAT PASS (setup
+38.7 ps at SS, hold +9.3 ps at FF, shift setup +4,293.1 ps); probe latency 7 cycles at
each slice; the targets all passed (SLVT 1.7% and 4.6%, engine IR 9.25 mV on VDD of 21,
flat clock skew 61.2 ps of 80).

Clean checkout
--------------

``make signoff`` in a fresh clone of e979b1c (111 minutes) rebuilt all five layouts to the
working checkout's final DEFs, release 1.1's three among them, and gave SIGNOFF PASS for
``hje_slice`` (28), ``hje`` (29), ``hje_eco`` (30), ``hje_4way_slice`` (27) and
``hje_4way`` (29), with every own check of the engine, the revision and the derivative
passing (``make-signoff.rst``, tenth run).

Status and misses
-----------------

This was the README's status while release 1.2 was current. Release 1.3 closes D2
(``column-straps.rst``).

Release 1.2 is the design at commit eeb49a5 (later commits change only records and
documents), and this record gives what it adds and its runs. Closed:

- The engine and its ECO revision are release 1.1's, with the same synthesized netlists at
  the default ``HJE_WAYS``. Their release runs on release 1.1's layouts give SIGNOFF PASS
  for ``hje_slice`` (29 checks), ``hje`` (30) and ``hje_eco`` (31).
- The derivative gives SIGNOFF PASS with ``--record`` (``hje_4way_slice`` 27 checks,
  ``hje_4way`` 29) and in its release runs (28 at eeb49a5, 30 at e979b1c), and every own
  check passes on the same layouts.
- ``make signoff`` from a clean checkout of e979b1c (111 minutes) rebuilt all five layouts
  byte for byte, and every verdict passed (``make-signoff.rst``, tenth run).
- Of the review of the derivative's plan (``doc/design_review.rst``, D1 to D6), D1, a
  throughput loss at a full burst from the room flag, was not reproduced on the RTL (1,000
  tuples per 1,000 cycles on that burst), and D3 to D6 are answered in the specification
  or by ``make way-paths``.

Open:

- The IR analyses do not see the drop along the east slices' M6 pins under the kept M7
  column, which has no strap over the slices (review D2). By the plan's figures it may
  reach about 24 mV at the east edge of ``u_slice1`` and ``u_slice3``, over the 21 mV of
  the 3%. The same holds for the engine. Sign-off's IR check passes (top 0.77%), but no
  own check measures this strip yet. A flat static analysis would.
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
- The engine and its revision keep release 1.1's misses (``release-1.1.rst``, section
  Misses and weaknesses): the slice's shift setup below release 1.0's, power that did not
  fall, the top's global route overflow, the planned size over the original estimate, and
  the limits of the RTL checks, the mutants and the DRC draws.
