============================
Callicarpa-HJE design review
============================

.. |2^30| replace:: 2\ :sup:`30`
.. |2^31| replace:: 2\ :sup:`31`

The plan was reviewed against the requirements by working concrete cases
through it, and the fixed plan was reviewed a second time. Each finding below
comes with the case that fails, and the fix is part of *Callicarpa-HJE
specification*. The last column names the testbench run, check or run record
that shows the fix. Bench runs are named as in the testbench.

First review
============

The first review covered ordinary operation (O), limits, errors and mode
changes (L), and budgets (B).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - serious
     - S tuples accepted into the ingest skid buffer raise the S watermark
       while the first of them waits at a full queue. Slice 0 pops an R tuple
       at 102 although an S tuple at 101 with the same key is still held, and
       the pair is lost.
     - The watermark and the late check sit at the queue-write stage, in
       stream order, so a held tuple holds the watermark back. The picks see
       the watermark delayed by the queue's write-to-head latency.
     - ``skew``, all pairs checked against the model
   * - O2
     - serious
     - With four ways, a 16-record match buffer and the result port stalled,
       the rule "worst case of every probe past the table stage" lets a second
       4-match probe in while 4 entries are free, and 8 records are lost.
     - Each issue reserves ``WAYS`` entries and needs ``WAYS`` free entries
       after all reservations. Unused entries are released at emit. At three
       ways the buffer has 21 entries, so a probe issues only while 3 are
       free after the buffered records and the reservations.
     - ``backpressure``, with an assertion that the buffer never overflows
   * - O3
     - serious
     - At one match per probe on average, one record a cycle runs at 99.2% of
       the feed rate. Random 0 or 2 matches give 970 tuples per kcycle with a
       32-record buffer, and about 76 records would be needed for 992.
     - The burst bound B = 8 is stated, and the buffer holds B plus the
       reservations, B + 4 × ``WAYS`` rounded up to whole rows of ``WAYS``
       (21 entries at three ways). The sustained run keeps matches at B.
     - ``workload`` (``slice_tuples_per_kcycle`` must be 1000) and
       ``random02`` (reports its own figure)
   * - O4
     - serious
     - An XOR-only hash computes A·key XOR B·seed, so the seed only relabels
       buckets. Keys i × ``0x401`` collide in one bucket under every seed.
     - Seeded AND-XOR hash, each output bit the parity of the key ANDed with
       a rotated seed XOR a constant. The bucket is hashed at the top after
       the pick, so the slices need no seed.
     - ``seed`` (colliding keys spread under the second seed), and the
       model's hash in all runs with vectors
   * - O5
     - serious
     - Counting evictions of live entries needs the overwritten entry's
       timestamp, which only the single-port macro holds, and the macro is
       busy with a read in the cycle before.
     - Overwrites are counted as writes into a full bucket, in the RTL and
       the model alike.
     - ``seed`` (OVERWRITES against the model)
   * - L1
     - serious
     - ``rst_n`` falls 100 ps after an edge while ``tready`` and ``tvalid``
       are high. The synchronous reset clears the skid buffer at the next
       edge, where the source also retires the beat, so the tuple vanishes.
       The same happens at ``m_axis_res_tvalid`` and ``apb_pready``.
     - The first fix ANDed each handshake output after its flop with the
       asynchronously asserted reset. Review 2.2 showed that this creates a
       new fault, and its fix replaces this one.
     - ``resets``, ``reset_min``
   * - L2
     - serious
     - After ``rst_n`` alone the core's copy of window and seed is either
       reset and never resent, so the engine runs on 0 while APB reads 1,000,
       or not reset and unknown, which fails the four-state check.
     - The copy is reset, the core requests the current values after each
       release, and the ingest keeps ``tready`` low until they arrive.
     - ``resets``
   * - L3
     - serious
     - "Take the copy only while every queue and slice is empty" is never met
       while both streams flow, so a window write under traffic never lands,
       and a second write tears the crossing or hangs APB.
     - The window applies from some probe after it lands. A transfer register
       is loaded only while the handshake is idle and never cleared during a
       request, the last write wins and ``apb_pready`` never waits.
     - ``window`` (writes under traffic, back-to-back writes, ``presetn``
       during a transfer)
   * - L4
     - serious
     - A seed change strands entries hashed under the old seed, so later pairs
       within the window are missed. A seed written as two halves is taken
       half old.
     - The seed is taken whole, only at a core reset release. A seed change
       is two writes and an ``rst_n`` pulse, and no pair spans it.
     - ``seed``
   * - L5
     - serious
     - A stream silent for more than |2^31| timestamp units comes back late.
       Every beat is dropped and the other stream stalls.
     - No hardware fix. The specification requires a beat on each stream at
       least every |2^30| units, which a source keeps by sending
       punctuation, and a core reset recovers from a longer gap.
     - ``gap`` (gaps of exactly |2^30|)
   * - B1
     - serious
     - The 52% utilization (cells over core less macros) reads 80 to 84% in
       sign-off's ``utilisation_pct``, which counts macros. Sizing to one
       reading puts the slice, the outline and the M7 budget off by 60%
       against the other.
     - The floorplan check computes the 52% figure by the specification's
       definition, and the README shows it beside sign-off's figure.
       Utilization is not a locked limit. The trial placement at three ways
       reads 51.6% by the specification and 74.7% in sign-off's figure.
     - ``scripts/check_floorplan.py``
   * - B2
     - serious
     - ``WAYS`` chosen from a synthesized count misses the placed-cell target
       by 15 to 45% (taps, repair, about 2,000 tree buffers, hold padding at
       5,700 macro inputs).
     - ``WAYS`` is set from the trial placement's count plus the expected
       tree and hold cells. Hold padding on a macro bus is shared ahead of its
       fan-out. The engine placed at about 161,600 cells at four ways and
       about 153,600 at three, so ``WAYS`` is 3, the nearest to 111,000
       within 3 to 6.
     - the cell counts of the trial placements at four and three ways

Lesser points were also taken into the plan. The clock gates' test enable is
driven by ``scan_en`` so that capture tests the enables. An ending stream
closes with punctuation above the other stream's last timestamp (bench runs
``late_punct`` and ``gap``). Record order between probes is free. The macros'
M4 supply stripes are tied by M5 straps. The outline assumes one macro row per
slice and is rechecked at six ways. The table stage is the slice's tightest
path.

Second review
=============

The second review found three more faults in the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 2.1
     - serious
     - A stream that ends early and closes as required hangs the other. R's
       last tuple is at 1000 and S runs to 3·|2^30| - 1. R closes with
       punctuations at |2^30|, |2^31| and 3·|2^30| back to back and stops.
       R's watermark is then ``0xC000_0000``, and for the next S tuple at
       2000, ``2000 - 0xC000_0000 = 0x4000_07D0`` reads as positive. S looks
       newer than R's watermark, never pops, and the S queues fill.
     - Lead rule at the queue-write stage. After its first beat a stream is
       held until the other has started, and a beat more than |2^30| above
       the other stream's delayed watermark or any of its queue heads is held
       before it raises its own watermark.
     - ``gap``
   * - 2.2
     - serious
     - The L1 fix gates handshake outputs with an asynchronously asserted
       reset into neighbours that are still running. ``rst_n`` falls at an
       arbitrary time and the AND pulls ``tready`` low just as the neighbour
       samples it, which can go metastable. The same holds for
       ``m_axis_res_tvalid`` and ``apb_pready``.
     - Reset assertion is synchronized as well as release. The synchronized
       reset clears the handshake output flops first, and the logic behind
       them enters reset one cycle later. No gate follows the flops.
     - ``resets``, ``reset_min``, and sign-off's crossing check
   * - 2.3
     - serious
     - Configuration written during a core reset can leave the core on an old
       or half-written seed. A window write loads the transfer register with
       the old seed while the core cannot acknowledge. After release the core
       takes the old seed and opens the ingest, and the new seed arrives next
       and is ignored. With SEED_LO written first the seed is mixed.
     - Transfers loaded after the APB side has seen the core's post-reset
       request are marked, and older transfers complete first. The core takes
       the seed and opens the ingest only on a marked transfer whose request
       it saw rise after its release.
     - ``apb_reset``

Found by the testbench
======================

The testbench found one more fault in the design as specified. It is kept here
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - V1
     - serious
     - The lead rule tested a lead with bit 31 clear and more than |2^30|.
       An R tuple waits at the head of a queue whose slice is stalled, and S
       climbs past it through punctuation in two steps of |2^30|. The first
       step, of exactly |2^30|, passes. The second puts S |2^31| ahead of the
       R head, which the test read as a step back, so S's next tuple to that
       slice was not held, popped before the R head, and the pair was lost.
     - A lead is any difference ``(t - w) mod 2^32`` strictly between
       |2^30| and 3·|2^30|. The stage never sees a true step back of more
       than |2^30| or a lead of more than |2^31|, so the test is exact, and
       the specification's soundness argument now shows both bounds.
       The mirrored case, R climbing past its own stalled head while S is
       held only by the S ingest's hold against the R queue heads, first hung
       the engine. Its S stream stepped from one beat to the next by more than
       |2^30|, which the stream rules forbid, and the two ingests then held
       each other's beats. With an S punctuation added to keep every step
       within |2^30| it passes, and it catches the mutant that holds the S
       head hold at 0.
     - ``gap``, ``gap_own_head``

Review of the four-way derivative
=================================

The plan of the four-way derivative (specification section Four-way derivative) was
reviewed against the requirements alone, before its layout was signed off. The review
worked area, pin counts, the 512-bit read path, the M7 crossings, the port budgets at SS
and FF, and the clock and power plans through the plan. Six findings came out. Each was
then checked on the RTL or the layouts where that was possible, and the last column
names the run that shows the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - serious, not reproduced
     - At four ways the match buffer has 6 rows of 4, exactly B + 4 × ``WAYS`` = 24
       entries, so no entry is spare for the room flag, which counts the record
       that goes straight out as buffered. After probes matching 4, 4 and 3
       (a burst of n + 8), a cycle model of the stated rules held the next
       issue for a cycle and gave 917 tuples per 1,000 cycles.
     - None needed. The run below drives exactly that pattern into slice 0 of the
       four-way RTL (each group writes one key 4 times and another 3 times plus one
       more key, then probes the first key twice and the second once, so every
       group has as many matches as probes), and the locked bench measured 1,000
       tuples per 1,000 cycles and passed. The proposed deeper buffer
       (``MATCH_ROWS`` = 4 + ceil((B + 1) / ``WAYS``)) was therefore not made.
     - ``workload`` with ``+cases=tests/cases/ways4_burst`` in both derivative
       levels' bench runs
   * - D2
     - serious, fixed in release 1.3
     - The kept east M7 column carries no supply straps over the slices, so the
       east 50 um of ``u_slice1`` and ``u_slice3`` (the whole of table pair 3)
       is fed only along the slices' own M6 pins from the west. The slice's 2%
       is measured from its M6 pins as ideal sources and the top's 1% draws each
       slice's current at its pin midline, so neither analysis sees that drop.
       By the plan's 3.6 mV per um it may reach about 24 mV at the slice's east
       edge. Release 1.1 has the same strip.
     - Left open in release 1.2. Release 1.3 measured it with an analysis of the
       whole engine: 27.2 mV (VDD) and 27.6 mV (VSS) in ``hje`` and ``hje_eco``, and
       30.8 and 32.0 mV in ``hje_4way``, all over the 21 mV. One regular M7 pair now
       runs through the column over the slices (review of the column straps, below),
       and the drop reads 4.6 and 4.5 mV in ``hje`` and 6.9 and 6.5 mV in
       ``hje_4way``.
     - ``make engine-ir`` in ``make signoff``; ``runs/engine-drop.rst``,
       ``runs/column-straps.rst``
   * - D3
     - moderate
     - The power section kept the three-way figures (49 mW and 3.6 mV per um). Two
       more tables add at least 6 mW to a slice, so the drop along the pins to the
       nearest M7 strap grows to at least 4.0 mV per um.
     - The section now gives the four-way slice's power and both levels' drops from
       their sign-off runs.
     - sign-off ``ir`` and ``power`` of ``hje_4way_slice`` and ``hje_4way``
   * - D4
     - minor
     - The chosen pair channel (12.744 um) and the least channel (11.88 um with one
       more logic row) lie within 0.002 points of 52% of each other, so rounding of
       the planned cell area decides between them, and the text's claim that the row
       keeps the least channels was wrong.
     - The flow computes the area exactly and took 12.744 um. Both outlines meet
       every floorplan rule. The sentence is corrected.
     - ``make check-floorplan`` of the derivative
   * - D5
     - minor
     - Three derived figures were off: the longest bus is about 388 um against
       release 1.1's 358 um as built (not shorter than a planned 400 um), which
       leaves inputs 35 ps rather than 80 ps for skew; the wider slice gives 12%
       more free M7 tracks, not 7%; and a slice kept at release 1.1's height gives
       an engine 1.44 wide to high with the kept band, not 1.49.
     - Corrected in the specification. None changes a decision.
     - flat timing of the derivative (slice boundary paths at SS)
   * - D6
     - minor
     - The table stage's fan-out now spans four pair channels over 145 um (115 um at
       three ways), and the emit stage collects from four channels. The plan gave no
       slack for either.
     - The trial reports both: into the tables' inputs -34.0 ps at placement before
       repair (release 1.1: +81.1 ps), +60.7 ps at global route and +98.1 ps at the
       final stage; through the compares +65.4, +87.6 and +94.5 ps.
     - ``make DERIVATIVE=4way way-paths``

Review of the column straps
===========================

Release 1.3 adds a supply strap pair through the revision's M7 column over the east
slices, a project check of the engine-wide drop, and the revision's changes around the
pair (specification sections Power grid, Engine-wide drop, ECO revision and Four-way
derivative, Power and IR drop; integration notes, Power). The changed sections were
reviewed against the requirements alone, with the kit's sheet and cut resistances, apart
from the work on the change. The review worked the column's current, its
tracks and the revision's timing through. Thirteen findings came out. The last column
names the run that shows the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - With the pair in the grid from the start the routed repair resized two cells
       of the base, so the pair's coupling matters to the repair. Added after the
       repair, it still reaches sign-off's extraction, and no slack with the pair was
       given for the paths through those cells. The views must also be written after
       the pair goes in.
     - The pair goes in at the start of the final stage, before the database, DEF,
       SPEF and every view are written, so sign-off and the chip's views see it. The
       paths through ``hold6936`` and ``input4846`` (``s_axis_r_tdata[126]`` into
       ``u_ingest_r``) read +214.2 ps setup at SS and +41.8 ps hold at FF on the final
       layout with the pair, so the repair's resizing was not needed for timing.
       The base's whole sign-off with the pair: SETUP_HJE.
     - sign-off ``slack`` of ``hje``; ``runs/column-straps.rst``
   * - R2
     - moderate
     - No release 1.3 figures for the revision's routing, its ``m_axis_res_tready``
       path or its outputs, while the spare tracks fall from 53 to 29 and routes had
       shorted at 19. Six counted tracks lie between the pair's straps or in slivers
       beside them.
     - The tracks between the pair's two straps are now left empty as well (the
       first trial had put two result pins there), so the revision has 492 tracks and
       26 to spare. Its routing is clean. ECO_FIGURES
     - sign-off ``routing`` and ``slack`` of ``hje_eco``; ``make flat-timing-eco``
   * - R3
     - moderate
     - The engine-wide figures do not name their layout, and in the revision some 400
       channel repeaters sit under the column.
     - Each figure now names its layout. ECO_IR
     - ``make engine-ir-eco``; sign-off ``ir`` of ``hje_eco``
   * - R4
     - moderate
     - The check's "safe side" rests on a slice alone. Over the engine it reads below
       sign-off's two levels added (4.6 mV against 3.0 + 5.2 mV), and the pins' own
       resistance (0.069 ohm per um for 19 M6 pins) implies a larger drop than the
       figures show.
     - The claim is now limited to the slice alone, and the specification says why
       the engine-wide figure lies below the sum: sign-off's top draws a slice's
       whole current at its pin midline, and in the flat analysis the slice's M1 and
       M2 rails (about 390 of each rail, 0.018 um wide) carry part of the current
       beside the M6 pins, about as much again as the pins. The check's resistances
       are those of the kit's RC settings (M6 0.380 ohm a square, V6 8.2 ohm a cut),
       given in the run record.
     - ``make engine-ir-slice``; ``runs/engine-drop.rst``
   * - R5
     - moderate
     - The drop along a slice's own pins falls in neither sign-off share, and only the
       total is checked. The sections did not say that the check runs in ``make
       signoff``.
     - The requirements set 3% per rail for the engine; the split is the plan's, for
       sign-off's two analyses. The check judges the total and now runs for the three
       tops in ``make signoff``. Even charged wholly to the top's 1%, ``hje``'s 4.6 mV
       would pass with 2.4 mV to spare, and ``hje_4way``'s 6.9 mV with 0.1 mV.
     - ``make signoff`` (``engine-ir``, ``engine-ir-eco``, ``engine-ir_4way``)
   * - R6
     - minor
     - The check's corner and the estimates in its figures were not stated.
     - The specification now says that it runs at the typical corner and the
       workload's activity, as sign-off's power and IR checks do, and that its figures
       are estimates, like sign-off's, since the macros' power rests on their views
       and the added power. No FF run was made.
     - specification, Engine-wide drop
   * - R7
     - minor
     - The two-thirds rule assumes an even load, and the measured alternatives do not
       fit it: one period west read 8.0/8.6 mV against 5.1/5.2 mV one period east.
       The rule's reference point was not given, and the derivative was run at one
       place only.
     - The load is east-heavy: the last table pair (12.8 mW with the added power)
       sits in the eastern span, so a pair further west leaves it on a span fed from
       one end. The rule measures from the pair's centre line, and the specification
       gives it as a starting point that the analysis confirms. The derivative was
       run one period either side: 373.288 um read 6.07/6.62 mV and 385.576 um
       7.86/7.63 mV against the rule's 6.88/6.47 mV, so the rule's pick is 0.26 mV
       worse on its worst rail than the pair to the west, which was not taken.
     - ``runs/column-straps.rst``
   * - R8
     - minor
     - 3.6 mV per um along the pins can't be reproduced from the kit: 19 M6 pins of
       0.288 um carrying 70 mA give 4.9 mV per um.
     - The figure was read off sign-off's top analysis of release 1.0 (drop against
       the strap's distance from the pin midline), not derived. The M1 and M2 rails
       share the current, as under R4. The straps within a micron of the midline are
       unchanged.
     - ``runs/top-grid.rst``
   * - R9
     - minor
     - ``m_axis_res_tready``'s lane could reach a reserved stripe, where the chip's
       wires would run two to four tracks from it.
     - ``tready``'s pin stays at x = 305.488 um, as in releases 1.1 and 1.2. The
       nearest stripe ends at 305.152 um, five tracks west, so the lane of four
       tracks stays clear of it.
     - revision's pin table (``make handoff``)
   * - R10
     - minor
     - The free-track counts did not follow from the rule as written, "two pairs would
       have left 3 to spare" should be 5, and the derivative's count had no width.
     - The specification now states the rule as the script applies it (a track's wire
       and spacing keep one more track clear of every stripe and strap, and of the
       gap between the pair's straps), which gives 519 and 492 for both the column
       of ``hje`` (302.352 to 356.496 um) and that of ``hje_4way`` (345.360 to
       399.504 um). With the gap left empty, a second pair would take 27 tracks, more
       than the 26 to spare. The risers' lanes are blockages that the revision's
       repair puts beside its own risers and removes again, so they take no track
       from the count.
     - specification, Power grid; ``runs/column-straps.rst``
   * - R11
     - minor
     - The new buffer for the fanned groups was not described: what it drives, and
       which path lost 43 ps.
     - The buffer drives only the wire to the group's foot buffer, which drives the
       riser up the column to the fan buffers and their per-port channel buffers, one
       driver for each port as before. The path that lost 43 ps is
       ``m_axis_res_tvalid``'s own, from its register through the group's source net.
     - specification, ECO revision
   * - R12
     - minor
     - The integration notes did not say that the revision's north pins move in
       release 1.3.
     - They now say it: 417 of the 434 pins lie up to 2.3 um from their release 1.2
       places, within the same span.
     - integration notes, pins
   * - R13
     - minor
     - Stale release 1.1 figures in the integration notes' power paragraph, rounding,
       and the straps' extent given loosely.
     - Corrected: the figures are release 1.3's, percentages are given from the
       unrounded drops (4.57 mV is 0.65%), and the straps run from 2.151 um above the
       south edge to 2.151 um below the north edge.
     - integration notes, Power
