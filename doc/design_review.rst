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
     - serious, open
     - The kept east M7 column carries no supply straps over the slices, so the
       east 50 um of ``u_slice1`` and ``u_slice3`` (the whole of table pair 3)
       is fed only along the slices' own M6 pins from the west. The slice's 2%
       is measured from its M6 pins as ideal sources and the top's 1% draws each
       slice's current at its pin midline, so neither analysis sees that drop.
       By the plan's 3.6 mV per um it may reach about 24 mV at the slice's east
       edge. Release 1.1 has the same strip.
     - Not fixed in this release, because the column is kept for the revision's
       routes. A flat static analysis of the engine, or the top's analysis with
       each slice's current placed by position, would measure it. Listed as open
       in the README for both the engine and the derivative.
     - none yet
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
