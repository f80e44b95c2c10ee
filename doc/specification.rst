=============================
Callicarpa-HJE specification
=============================

.. |2^30| replace:: 2\ :sup:`30`
.. |2^31| replace:: 2\ :sup:`31`
.. |2^32| replace:: 2\ :sup:`32`

Function
========

Callicarpa-HJE is a sliding-window symmetric hash-join engine. It joins two
tuple streams, R and S, on a 64-bit key within a time window. Each stream
enters on a 128-bit AXI4-Stream port. The top hashes each key to one of
four slices and queues the tuple by slice and stream, in eight queues. Each
slice takes the tuples of its two queues in timestamp order. For each tuple,
which we call a probe, the slice writes the tuple into one way of its
stream's table and in the same cycle reads all ways of the matching bucket in
the other stream's table. It emits a 192-bit match record for each live entry
with an equal key. The top merges the records of the four slices onto one
384-bit AXI4-Stream result port, two records per beat. An APB port sets the
window length and the hash seed, and reads a set of event counters.

Everything runs on the core clock ``clk`` (1.2 GHz, 833 ps) except the APB
half of the register block, which runs on ``pclk`` (100 MHz, asynchronous to
``clk``). A slice
sustains one tuple per cycle while its probes average at most one match. The
clock is the combined minimum-frame rate of the two 400 GbE feeds that one
engine serves (1.19 G tuples/s) rounded up, so the engine keeps up even when
the hash sends all tuples to the same slice.

The engine is built as four hardened slices (module ``hje_slice``, instances
``u_slice0`` to ``u_slice3``) under a top (module ``hje``). The top holds the
ingest, the queues, the head picks, the merge, the registers and the counters.
Ports and registers are specified in *Callicarpa-HJE interface*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Unit (instances)
     - Level
     - Job
   * - ``hje_ingest`` (``u_ingest_r``, ``u_ingest_s``)
     - top
     - Skid buffer, slice hash, queue-write stage with watermark, late drop,
       punctuation and the lead-rule hold
   * - ``hje_hash``
     - top
     - Seeded hash of a key
   * - ``hje_queue`` (``u_queue_r0`` to ``u_queue_r3``, ``u_queue_s0`` to
       ``u_queue_s3``)
     - top
     - 64-entry FIFO of two register-file macros with a flop prefetch, so a
       head can pop every cycle
   * - ``hje_pick`` (``u_pick0`` to ``u_pick3``)
     - top
     - Head pick, probe credits, bucket hash, dispatch register
   * - ``hje_merge`` (``u_merge``)
     - top
     - Four record streams onto the result port, two records a beat
   * - ``hje_apb_regs`` (``u_apb``)
     - top
     - APB slave, registers, configuration and snapshot crossings
   * - ``hje_counters`` (``u_counters``)
     - top
     - Event counters and their snapshot
   * - ``hje_slice`` (``u_slice0`` to ``u_slice3``)
     - slice
     - Bucket state, table access, compare, match buffer
   * - ``hje_sram_256x128``, ``hje_regfile_64x64``, ``hje_clock_gate``,
       ``hje_sync``, ``hje_reset_sync``
     - both
     - Wrappers of the memories, the clock gate and the synchronizers

Design constants
----------------

The constants live in the package ``hje_pkg``. ``WAYS`` sets the size and is
never overridden at an instance.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Value
     - Meaning
   * - ``WAYS``
     - 3
     - Ways per bucket (allowed range 3 to 6), set from the trial placement
       count (see Size)
   * - ``BUCKET_BITS``
     - 8
     - 256 buckets per table
   * - ``HASH_ROWS``
     - 10
     - Output bits of the hash
   * - ``SLICES``
     - 4
     -
   * - ``QUEUE_DEPTH``
     - 64
     - Entries in the register-file part of a queue
   * - ``QUEUE_LATENCY``
     - 3
     - Write-to-head latency D of a queue (see Watermark delay)
   * - ``PROBE_CREDITS``
     - 6
     - Probes a pick may have outstanding to its slice, one per cycle of the
       credit loop
   * - ``MATCH_CREDITS``
     - 6
     - Records a slice may have outstanding to the merge, one per cycle of
       the credit loop
   * - ``BURST_BOUND``
     - 8
     - B, the burst bound on matches
   * - ``MATCH_BUFFER_DEPTH``
     - 21
     - Derived in Flow control (``MATCH_DEPTH`` in ``hje_slice``)
   * - ``SLICE_SCAN_CHAINS``
     - 4
     - Scan chains per slice
   * - ``TOP_SCAN_CHAINS``
     - 21
     - Scan chains at the top ports
   * - ``SEED_RESET``
     - ``64'h9E37_79B9_7F4A_7C15``
     - Seed after reset
   * - ``WINDOW_RESET``
     - ``32'h0000_1000``
     - Window after reset

Formats
=======

A tuple is 128 bits.

======== =========== ============================
Bits     Field       Note
======== =========== ============================
63:0     key         join key
95:64    timestamp   compared modulo |2^32|
127:96   payload     carried into the record
======== =========== ============================

A punctuation beat uses only the timestamp field. Its key and payload are
ignored.

A match record is 192 bits. For an R probe the R fields come from the probe
and the S fields from the table entry, and for an S probe the other way round.
The key is the probe's key, which equals the entry's.

======== ===============
Bits     Field
======== ===============
63:0     key
95:64    R timestamp
127:96   R payload
159:128  S timestamp
191:160  S payload
======== ===============

A result beat carries up to two records, record 0 in bits 191:0 and record 1
in bits 383:192. The beat's ``tkeep`` marks which records are present (see
*Callicarpa-HJE interface*, section Result port).

Hash
====

The hash turns a 64-bit key into ten bits ``h[9:0]`` under a 64-bit seed. Bit j
is the parity of the key ANDed with row j, and row j is the seed rotated left
by R[j] and XORed with the constant C[j]::

    row[j] = rotl64(seed, R[j]) ^ C[j]
    h[j]   = ^(key & row[j])            (XOR of all 64 bits)
    R[j]   = (9 * j) mod 64

The constants are the first ten outputs of the public splitmix64 generator
started from state 0.

=== ====== =========================
j   R[j]   C[j]
=== ====== =========================
0   0      ``64'hE220_A839_7B1D_CDAF``
1   9      ``64'h6E78_9E6A_A1B9_65F4``
2   18     ``64'h06C4_5D18_8009_454F``
3   27     ``64'hF88B_B8A8_724C_81EC``
4   36     ``64'h1B39_896A_51A8_749B``
5   45     ``64'h53CB_9F0C_747E_A2EA``
6   54     ``64'h2C82_9ABE_1F45_32E1``
7   63     ``64'hC584_133A_C916_AB3C``
8   8      ``64'h3EE5_7890_41C9_8AC3``
9   17     ``64'hF3B8_488C_368C_B0A6``
=== ====== =========================

The slice is ``{h[1], h[0]}`` and the bucket is ``h[9:2]``, with ``h[2]`` as
bucket bit 0. The ingest computes the slice bits before the queue write. The
pick computes the bucket bits from the popped tuple, one cycle after the pop,
and sends them to the slice with the probe, so the slices need no seed. Both
use the core's copy of the seed (see Configuration crossing).

A worked example under ``SEED_RESET``, where row 0 is
``64'h7C17_D180_0457_B1BA`` and row 1 is ``64'h008B_EC94_3541_4EC8``:

============================= =========== ===== ==========
Key                           ``h[9:0]``  Slice Bucket
============================= =========== ===== ==========
``64'h0``                     ``10'h000`` 0     ``8'h00``
``64'h1``                     ``10'h128`` 0     ``8'h4A``
``64'h0123_4567_89AB_CDEF``   ``10'h16A`` 2     ``8'h5A``
``64'hFFFF_FFFF_FFFF_FFFF``   ``10'h3A7`` 3     ``8'hE9``
============================= =========== ===== ==========

Because each output bit ANDs the key with seed bits, a change of seed moves
keys between buckets rather than relabelling whole buckets. Keys that collide
under one seed therefore spread under another.

Ordering
========

Timestamps are compared modulo |2^32| as signed differences. Timestamp a is
older than b when ``(a - b) mod 2^32`` has bit 31 set. The engine processes the
tuples of each slice in (timestamp, stream) order, with R before S on equal
timestamps, and tuples of one stream with equal timestamps in arrival order.
This order lets each R and S pair meet once, in the probe of whichever comes
later.

Queue-write stage
-----------------

Each ingest has a queue-write stage, which the beats of its stream reach in
arrival order. Each stream has a watermark there, the highest timestamp that
has passed the stage. A stream has started once its first beat (tuple or
punctuation) has passed. Before that its watermark is invalid and its first
beat is not late. For each beat the stage does the following:

* A punctuation beat (``tuser[0]`` = 1) is not queued. If the stream has
  started and the timestamp is older than the watermark, it is discarded.
  Otherwise it sets the watermark to its timestamp. It counts in the stream's
  punctuation counter either way.
* A tuple whose timestamp is older than the watermark (stream started) is late.
  It is dropped, counted in the stream's late counter, and leaves the watermark
  unchanged.
* Any other tuple is written to the queue of its slice and stream, and the
  watermark becomes its timestamp. It counts in the stream's tuple counter.

A tuple waits at the stage while its queue is full, and the watermark waits
with it. The watermark therefore does not pass a tuple that is still upstream
of its queue. A beat that waits blocks its stream, and ``tready`` falls once
the skid buffer in front of the stage has filled.

Lead rule
---------

A beat of stream X with timestamp t is also held at the stage, neither
consumed nor raising the watermark, while any of these holds:

a. X has started and the other stream Y has not. This never holds X's first
   beat, but its second waits for Y's first.
b. Y has started and t leads wY by more than |2^30|. Here wY is Y's watermark
   as the picks see it (after the delay below) or any older value of it.
c. t leads a valid head h of any of Y's four queues by more than |2^30|. Heads
   registered one cycle earlier may be used.

"t leads w by more than |2^30|" means that ``(t - w) mod 2^32`` lies strictly
between ``32'h4000_0000`` and ``32'hC000_0000``. A bit-31 test would not do,
because a lead can grow in two steps of |2^30| (the first, of exactly |2^30|,
passes) to |2^31|, which reads as negative. The rules keep every true step back
within |2^30| (see below), so differences from ``32'hC000_0000`` up are the
only ones that read as older. Older values of wY or of the heads
can only make a beat wait longer, which changes timing but not results.
Late tuples and discarded punctuation are not held. They are dropped at once.

The rule exists for a stream that ends early. Suppose R's last tuple is at
1000 while S runs on to 3·|2^30| - 1, and R closes with punctuations at
|2^30|, |2^31| and 3·|2^30| sent back to back. Without the hold, R's
watermark would jump to ``32'hC000_0000``. The next S tuple at 2000 then gives
``2000 - 32'hC000_0000 = 32'h4000_07D0``, which reads as positive, so S looks
newer than R's watermark, never pops, and the S queues fill. With the hold,
each R punctuation waits until S has come within |2^30| of it, and R's
watermark climbs in step with S.

Watermark delay
---------------

A tuple that passes the write stage loads the ingest's write register, and the
stream's watermark register loads at the same edge. A tuple that is in the
write register in cycle t is visible at its queue's head from cycle t + D on,
if all tuples ahead of it have popped, where D = ``QUEUE_LATENCY`` = 3 (the
register-file write, the register-file read and the head load). The picks see
each watermark (value and started flag) through the same three stages, two in
the ingest and one in the pick, so a watermark cannot claim a tuple that is not
yet visible at a head. The lead rule reads the other stream's watermark with
the same delay.

Head pick
---------

Each slice has a pick. In each cycle it pops at most one head, and only
with a probe credit available. With r and s the R and S heads, Rv and Sv their
valid flags, and wR and wS the delayed watermarks with their valid flags:

* R pops when ``Rv && ((Sv && !older(s, r)) || (!Sv && wS_valid && !older(wS, r)))``.
* S pops when ``Sv && ((Rv && older(s, r)) || (!Rv && wR_valid && older(s, wR)))``.

So R pops when it is not newer than the S head, or, with the S queue empty,
when it is at most S's watermark. S pops only when it is strictly older than
the R head, or than R's watermark when the R queue is empty. An S tuple at t
therefore waits until R's watermark is strictly above t, which is why an
ending stream must close with a punctuation (see Stream rules).

Why the comparisons are sound
-----------------------------

Signed comparison gives the true order only between timestamps less than
|2^31| apart, and the lead test reads a true difference correctly only from
-|2^30| up to just below 3·|2^30|. We show that each pair that a pick compares
(two heads, or a head and the other stream's delayed watermark) lies within
|2^30|, and that every difference tested at a write stage lies between
-|2^30| and |2^31|. We argue in the order in which beats pass their stages, so
every earlier test may be taken as correct.

The key step is this. When a beat x of stream X passes, it is at most |2^30|
above every tuple y of Y that has passed but not yet popped. Either y is
visible, at or behind a valid head h of its queue, and rule c kept x at most
|2^30| above h and hence above y, or y is not yet visible, in which case y is
at or above Y's delayed watermark and rule b kept x at most |2^30| above that.
Rule b also keeps x at most |2^30| above Y's delayed watermark itself.

Now take a pair that a pick compares, x of X and y of Y, where y passed its
write stage first. By the key step x is at most |2^30| above y. When y passed,
rule b kept it at most |2^30| above X's delayed watermark, and x, which passed
later and was not late, is at or above that watermark. The two values
therefore lie within |2^30| of each other. Punctuation passes the same rules,
so the argument covers watermarks too. Hold a and the stream rule on first
beats cover the start, when one stream has no watermark yet.

At the write stage, take a beat t of X and a value w of Y that rule b or c
tests it against. X's previous beat x' passed at most |2^30| above w, by the
key step if w had passed by then, and otherwise because w passed later, was
not late, and so is at or above the Y watermark that rule b held x' to. The
stream rules put t at most |2^30| above x', so t - w ≤ |2^31|. In the other
direction, w passed at most |2^30| above X's delayed watermark of its time,
and t is not late, so t - w ≥ -|2^30|. Within this range the test of the lead
rule holds a beat exactly when its true lead exceeds |2^30|. A bit-31 test
would pass a lead of exactly |2^31|, which two steps of |2^30| can build
against the head of a queue whose slice is stalled.

The hold cannot deadlock. Holds of type c clear by themselves, because a Y
head that X leads by more than |2^30| is older than X's watermark and pops as
soon as the older X heads in its slice have popped. Holds of type a clear when
the other stream's first beat arrives. Both streams held by rule b would need
tX > wY + |2^30| and tY > wX + |2^30|. Since each stream's next beat is at most
|2^30| above its watermark (tX ≤ wX + |2^30|), that needs wX > wY and
wY > wX at once, which is impossible.

Stream rules
------------

The ordering above rests on four rules that the sources of R and S must keep.

* Each stream carries a beat at least every |2^30| timestamp units, so
  consecutive beats of one stream differ by at most |2^30|. A stream with no
  tuples to send sends punctuation.
* The first beats of the two streams lie within |2^30| of each other. A
  stream's second beat waits until the other stream has sent its first, so a
  source with nothing to send yet should open with a punctuation.
* A stream that ends closes with punctuation above the other stream's last
  timestamp, in steps of at most |2^30|. The steps may be sent back to back,
  because the lead rule paces them.
* While the other stream runs on, the source of an ended stream keeps sending
  punctuation, at least one for every |2^30| units that the other stream
  advances. The lead rule holds the other stream's beats once they lead this
  stream's watermark by more than |2^30|, so without that punctuation the other
  port's ``tready`` falls and stays low.

Outside these rules results are not defined. After a gap longer than |2^31|
every beat of the stream reads as late, and only a core reset recovers.

Slice pipeline
==============

A probe takes seven cycles from its pop to the slice port.

===== ============== ===================================================================
Cycle Where          Work
===== ============== ===================================================================
0     ``hje_pick``   Head pick and pop. The pick register captures the tuple and stream.
1     ``hje_pick``   Bucket hash. The dispatch register loads valid, stream, tuple and bucket.
2     boundary       Wires and buffers only. The slice input register loads.
3     slice table    Issue from the input buffer, bucket state read and update, macro
                     address, enables and write data.
4     slice read     The macros drive read data, captured in flops next to the macros.
                     The lower end of the live interval is computed from the window.
5     slice compare  Key compares and window checks on all ways, validity mask.
6     slice emit     The first match goes to the slice output register and later ones
                     to the match buffer.
===== ============== ===================================================================

Without contention the first record of a probe popped in cycle 0 is at the
slice port (``match_valid`` high) in cycle 7. The testbench asserts at most 8
cycles from pop to slice port. Each signal between the top and a slice leaves
a flop and enters a flop, so no combinational path and no ready loop crosses
the boundary.

Tables
======

Each slice holds two tables, one per stream. A table is 256 buckets of
``WAYS`` ways, and each way is one ``fakeram_256x128`` macro, so a slice holds
2 × ``WAYS`` macros. Macro instances are ordered R ways 0 to ``WAYS`` - 1, then
S ways. All macros of a slice get the same address, the probe's bucket. An R
probe writes one way of the R table and reads all ways of the S table, and
an S probe does the reverse, so no macro is read and written in one cycle.

At three ways a slice holds six table macros in three pairs, and the engine
24 table macros, which with the 16 queue macros makes 40. The window capacity
is the table size, 256 × ``WAYS`` entries per stream in a slice (768 at three
ways) and 3,072 per stream in the engine. The engine figure is reached only
when the keys spread evenly over slices and buckets, and a bucket keeps the
last ``WAYS`` tuples of each stream whatever their age.

Flops hold each bucket's state, a ring pointer ``ptr`` and a ``full`` bit per
table. A probe of stream X at bucket b does the following in the table stage:

* It writes the tuple into way ``ptr_X[b]`` of the X table and advances
  ``ptr_X[b]`` by one modulo ``WAYS``. When the pointer wraps, ``full_X[b]``
  becomes 1.
* It takes the valid ways of the Y table at bucket b as all ways if
  ``full_Y[b]`` is set and the ways below ``ptr_Y[b]`` otherwise.

The state is read and updated in the same stage, so back-to-back probes to one
bucket need no bypass. The update touches only the X table, so the Y state
read by the probe cannot include its update. Core reset empties all buckets
(``ptr`` = 0, ``full`` = 0).

Window
------

An entry is live for a probe when it is valid and
``(probe_ts - entry_ts) mod 2^32 <= window``, compared unsigned. For example,
with the window at ``32'h1000`` an R entry at 100 matches S probes at 100 up
to 100 + ``32'h1000`` but not at 100 + ``32'h1001``. The slice's input
register takes ``cfg_window`` together with each probe, in the cycle in which
``probe_valid`` is high, which is the second cycle after the probe's pop. The
probe carries that value through the input buffer to the read stage, which
computes the lower end of the live interval from it one stage ahead of the
compare. A probe that waits in the input buffer therefore keeps the window of
its arrival. A new window reaches every probe that pops in the second cycle
before the first cycle in which the core holds it or later, and no earlier
probe. The bound at the ports is given in *Callicarpa-HJE interface*, section
Where requests meet.

Note that the window check is modular. An entry that stays unwritten in its
bucket for |2^32| timestamp units or more can read as live again, once
``probe_ts - entry_ts`` wraps into the window. We accept this limit, and the
reference model applies the same modular rule.

Overwrites
----------

A write into a full bucket replaces the oldest way in ring order. It counts as
one overwrite (``event_overwrite`` pulses once), whether or not the replaced
entry was still live. Knowing that would need the old entry's timestamp, and
the single-port macro cannot read it in the cycle of the write.

Records
-------

The records of one probe leave the slice in way order. The order between
records of different probes, of one slice or of several, is free.

Flow control
============

Probe credits
-------------

Each pick starts with ``PROBE_CREDITS`` credits, spends one per pop, and gets
one back per ``probe_credit`` pulse of its slice. The slice pulses
``probe_credit`` when a probe leaves its input buffer, that is when the probe
is issued into the table stage. The input buffer holds ``PROBE_CREDITS``
probes, which is as many as can be outstanding, so it cannot overflow.

The credit loop is six clock edges long:

==== ==================================================
Edge Event
==== ==================================================
1    Pop in cycle 0 spends the credit
2    Dispatch register loads
3    Slice input register loads
4    Issue into the table stage sets the ``probe_credit`` flop
5    The pick's credit input flop loads
6    The credit counter loads, so the credit can be spent in cycle 6
==== ==================================================

Six credits therefore let a pick pop every cycle.

Match buffer and burst bound
----------------------------

A probe can match up to ``WAYS`` entries, but a slice sends at most one record
per cycle. The match buffer holds the records that wait. A probe is issued
into the table stage only when the buffer's free entries (depth less occupancy
less reservations) are at least ``WAYS``. The issue reserves ``WAYS`` entries,
which the probe holds through the read, compare and emit stages. At emit its
records take their entries (the first may go straight to the output register)
and the rest of the reservation is released. The room flag that allows an
issue is a flop computed one cycle ahead, and it counts every match of the
emitting probe as buffered, even one that goes straight out. It can therefore
hold an issue back by one record, but the buffer cannot overflow under any
traffic, including a stalled result port.

One record a cycle can follow one probe a cycle only if matches come in
bounded bursts. We state a burst bound B = ``BURST_BOUND`` = 8, so that any
n consecutive probes of one slice yield at most n + B matches. The buffer is
sized for B waiting records plus the reservations. When a probe is issued, up
to three earlier probes hold reservations (in the read, compare and emit
stages), so the buffer needs at least B + ``WAYS`` × (3 + 1) entries, 20 at
three ways.

The buffer is built as ``WAYS`` banks of equal rows, and record n of the
buffer's sequence goes to bank n mod ``WAYS``. The records of one probe then
always land in different banks, and each bank needs only a ``WAYS``-to-1
multiplexer at its input. The depth is rounded up to whole rows::

    MATCH_ROWS         = 4 + ceil(B / WAYS) = 4 + ceil(8 / 3) = 7
    MATCH_BUFFER_DEPTH = MATCH_ROWS * WAYS  = 7 * 3           = 21

At four ways the same rule gives 6 rows and 24 entries.

Record credits
--------------

The slice output register sends a record (a one-cycle ``match_valid`` pulse
with ``match_record``) only with a record credit. The slice starts with
``MATCH_CREDITS`` credits, and the merge pulses ``match_credit`` for a slice
when one of that slice's records leaves its input FIFO. Each slice's records
pass an input register in the merge before its FIFO of ``MATCH_CREDITS``
entries. The loop is six edges long:

==== ====================================================
Edge Event
==== ====================================================
1    The slice output register loads a record and spends the credit
2    The merge input register loads
3    The record is written to the input FIFO
4    The record leaves the FIFO and the ``match_credit`` flop is set
5    The slice's credit input flop loads
6    The slice's credit counter loads, so the output register can load again
==== ====================================================

Six credits let one slice send a record every cycle while the result port is
ready.

Throughput
----------

With both queues of one slice full, all tuples sent to that slice, the result
port always ready and matches at the burst bound (one per probe on average),
the slice pops every cycle. The workload run measures tuples accepted at the
two ingest ports over 1,000 steady-state cycles and must report
``slice_tuples_per_kcycle`` = 1000. A second run with 0 or 2 matches per probe
at random reports a second figure, ``slice_tuples_random_per_kcycle``, which
has no target.

Clocks and resets
=================

Each clock domain has an active-low reset pin, ``rst_n`` for the core and
``presetn`` for the APB block. Either reset may be asserted at any time, alone
or together with the other, and the two may be released in any order.

Reset synchronizer
------------------

All logic uses synchronous resets, because no ASAP7 scan flop has an
asynchronous one. Each reset pin passes through its domain's
``hje_reset_sync``, which synchronizes both assertion and release with two
flops and has no asynchronous clear. Its output, ``reset_port``, feeds a short
pipeline:

* ``reset_port`` clears the handshake output flops first (``s_axis_r_tready``,
  ``s_axis_s_tready`` and ``m_axis_res_tvalid`` for ``rst_n``, ``apb_pready``
  for ``presetn``).
* ``reset_logic`` is ``reset_port`` delayed by one cycle and resets the logic
  behind those flops.
* The handshake output flops are held in reset while either signal is
  asserted. They clear one cycle before the logic enters reset and are
  released together with it.

No gate follows a handshake output flop, so a port's neighbour always samples
a clean flop output. Because the port closes one cycle before its logic is
cleared, no port accepts a transfer while the logic behind it is in reset.

The slices get ``reset_logic`` through one flop at the top and one in the
slice, so they enter and leave reset two cycles after the top's logic. Nothing
can reach a slice in that gap, because the ingest stays closed until the
configuration has arrived after a core reset.

With ``test_mode`` = 1 the synchronizer passes the pin straight through, so
the scan tester controls the resets. The port timing of each reset is given
in *Callicarpa-HJE interface*, section Resets at the ports.

Core reset alone
----------------

``rst_n`` empties the skid buffers, queues, picks, slices and merge, clears the
watermarks and started flags, empties the buckets, clears the counters and
returns the core's copy of the window and seed to ``WINDOW_RESET`` and
``SEED_RESET``. Tuples and records in flight are lost, and no tuple from before
the reset is joined with one after it. The APB block keeps working. After
release the core requests the configuration, and the ingest ports open only
once a transfer loaded after that request has delivered the seed and window
(see Configuration crossing).

APB reset alone
---------------

``presetn`` returns WINDOW, SEED_LO and SEED_HI to their reset values and
abandons any snapshot, so counter reads return 0 until a new snapshot
completes. The streams keep flowing. The release marks the
configuration dirty, so the core's window returns to ``WINDOW_RESET`` when
that transfer lands. The core keeps its seed until the next core reset, so
after ``presetn`` alone SEED_LO and SEED_HI may differ from the seed in use.

Both resets
-----------

Asserted together, the two resets act as above on their domains, and they
may be released in either order. If ``rst_n`` is released first, the core
keeps its ingest closed until the APB side is out of reset and has sent a
marked transfer. The APB side marks its first transfer after release when it
finds the core waiting. If ``presetn`` is released first, the APB side sends
its dirty registers in an unmarked transfer, which the core captures without
the seed after its release, and then marks the next transfer when it sees
the core's request.

Minimum lengths
---------------

``rst_n`` must stay low for at least 60 ``clk`` periods and at least 5
``pclk`` periods (50 ns at the nominal clocks). ``presetn`` must stay low for
at least 5 ``pclk`` periods (50 ns).

Both lengths are counted with edges as in the interface's Resets at the
ports: each synchronizer sample, on a reset or on a handshake signal and at
the assertion or at the release, resolves on its first edge or one edge
later, independently of the others.

The core needs about six ``clk`` edges to bring the whole pipeline into
reset (two synchronizer stages, the port stage, the logic stage and two more
flops to the slices), and one edge in reset for each synchronous reset. Each
array with state is in flops with a synchronous reset, so one edge clears it.
The ``pclk`` figure comes from the configuration handshake. The core's
``need`` level is low while the core is in reset, and the APB side must read
it low at one ``pclk`` edge or more before it can see the next rise as a new
request. ``need`` falls at ``clk`` edge 4 (5) after the fall of ``rst_n`` and
rises at edge 4 (5) after its release, so a low time of 5 ``pclk`` periods
keeps it low for more than 48 ns, across at least four ``pclk`` edges. Only
the first of these samples can resolve to the old value. The configuration
and snapshot handshakes are four-phase and level based, so either side can be
reset at any point of a transfer and the other side finishes it after
release.

The APB side needs four edges (two synchronizer stages, the port stage and
the logic stage) to clear its logic, and the snapshot handshake sets its
length. The APB logic is in reset from ``pclk`` edge 4 (5) after the fall of
``presetn``, which clears ``snapshot_start``. The core drops
``snapshot_ack`` within five ``clk`` periods of that edge, before the next
``pclk`` edge, and the APB logic reads the drop from edge 7 after the fall of
``presetn`` when every sample resolves on its first edge, and from edge 9 at
the latest.
It must not leave reset before then, since at its first edge out of reset it
would take a remaining acknowledge as a completed snapshot, and the counter
registers would read the abandoned snapshot. The logic leaves reset at edge
4 (5) after the release. A low time of 5 ``pclk`` periods puts the first edge
after the release at edge 6 after the fall or later, so the logic leaves reset
at edge 9 or later. With a shorter low time the release can be sampled at
edge 5 and the logic leave reset at edge 8, where a late acknowledge still
reads 1.

Configuration crossing
======================

The window and the seed are written over APB into the registers WINDOW,
SEED_LO and SEED_HI and carried to the core by a transfer register and a
four-phase handshake. A window change applies from some probe after it lands.
The seed, both halves together, is taken only after a core reset. A seed
change is therefore two writes followed by an ``rst_n`` pulse, which also
empties the queues and tables, and no pair spans it.

APB side
--------

The transfer register is ``XFER = {mark, window[31:0], seed[63:0]}``. Its data
flops have no reset, so ``presetn`` cannot tear a transfer. The APB side keeps
these flags:

* ``dirty`` is set by any write to WINDOW, SEED_LO or SEED_HI and by the
  release of ``presetn``.
* ``need_sync`` is the core's ``need`` level through ``hje_sync``.
  ``mark_pending`` is set when ``need_sync`` is high and was low at the
  previous edge. The previous value reads as low after ``presetn``, so a core
  that is still waiting is marked again. ``mark_pending`` is cleared while
  ``need_sync`` is low and when a marked transfer is loaded.
* The handshake is idle when ``req`` = 0 and ``ack_sync`` = 0. When it is idle
  and ``dirty`` or ``mark_pending`` is set, the APB side loads XFER with the
  current register values and ``mark`` = ``mark_pending``, clears both flags
  and sets ``req``.
* When ``ack_sync`` = 1 it clears ``req``.

XFER changes only while the handshake is idle, so it is stable whenever the
core samples it. A write made during a transfer is sent in the next one, and
the last write wins. ``apb_pready`` never waits for the core.

Core side
---------

The core synchronizes ``req`` into ``req_sync`` and keeps an ``ack`` flop, a
``ready`` flag and a ``fresh`` flag. ``fresh`` is set whenever the core, out of
reset, sees ``req_sync`` = 0, and is cleared at each capture.

* When ``req_sync`` = 1 and ``ack`` = 0, out of reset, the core captures. It
  always takes the window. If ``mark``, ``fresh`` and ``need`` are all set it
  also takes the seed and sets ``ready``. It then sets ``ack``.
* When ``req_sync`` = 0 it clears ``ack``.
* ``need`` is high when the core is out of reset and not ready.
* Reset sets ``ready``, ``ack`` and ``fresh`` to 0, the window to
  ``WINDOW_RESET`` and the seed to ``SEED_RESET``.

The ingest keeps ``tready`` low while ``ready`` = 0. The hash uses the core's
seed.

Together the mark and the fresh flag make the core take its seed, and open
the ingest, only from a transfer that was loaded after the APB side saw the
request that follows the latest core release. Older transfers complete first
and deliver only their window. For example, if the window is written while
the core is in reset, the resulting transfer carries the old seed and waits
for an ``ack``. After release the core captures it without the seed, because
it did not see ``req`` rise after its release. The APB side meanwhile sees
``need`` rise and sends a marked transfer with both seed halves as they are
then, which the core takes.

While both resets keep their minimum lengths the fresh flag alone would be
enough, so the mark is redundant then. We keep it to guard against a reset
shorter than its minimum.

Counters and snapshot
=====================

Ten 32-bit wrapping counters run in the core domain and are cleared by
``rst_n``.

=============== ============================================================
Counter         Counts
=============== ============================================================
``R_TUPLES``    R tuples written to a queue
``S_TUPLES``    S tuples written to a queue
``R_PUNCT``     R punctuation beats at the write stage, discarded ones included
``S_PUNCT``     S punctuation beats at the write stage, discarded ones included
``R_LATE``      R tuples dropped as late
``S_LATE``      S tuples dropped as late
``PROBES``      Pops, all slices
``RECORDS``     Records sent on the result port
``BEATS``       Result beats sent
``OVERWRITES``  Writes into full buckets, all slices
=============== ============================================================

A held beat counts once, when it passes the write stage. APB reads the
counters through a snapshot. A write of 1 to CONTROL.SNAPSHOT starts a
four-phase handshake, the core copies all ten counters in one cycle into
snapshot registers (which have no reset) and acknowledges. A request that the
core sees while in reset waits for the release.

Register map
============

The registers sit in the APB domain and are 32 bits wide at word addresses.
Access rules, reset values, ``pslverr`` cases and timing are specified in
*Callicarpa-HJE interface*, section APB registers.

.. list-table::
   :header-rows: 1
   :widths: 22 25 53

   * - Offset
     - Name
     - Content
   * - ``0x000``
     - ID
     - Constant ``0x484A_0001``
   * - ``0x004``
     - CONTROL
     - SNAPSHOT request
   * - ``0x008``
     - STATUS
     - SNAPSHOT_BUSY, CONFIG_BUSY, CORE_READY
   * - ``0x010``
     - WINDOW
     - Window length in timestamp units
   * - ``0x014``
     - SEED_LO
     - Seed bits 31:0
   * - ``0x018``
     - SEED_HI
     - Seed bits 63:32
   * - ``0x040`` to ``0x064``
     - R_TUPLES to OVERWRITES
     - Counter snapshot, one word per counter in the order of the table in
       Counters and snapshot

Scan and clock gating
=====================

The design has full scan. All flops are scan flops except those of
``hje_reset_sync`` and ``hje_sync``. Chains are stitched per clock domain
by location after placement, and again once the clock tree is built, so that
consecutive flops share a clock leaf (see Hold cells). They never end on a
synchronizer's first stage. Each slice has
four chains with separate scan ports, and the top threads them to its
ports. The top adds one ``pclk`` chain and four ``clk`` chains, so
21 chains reach the top ports. The chain map is given in *Callicarpa-HJE
interface*, section Scan and test ports. The scan ports are declared in the
RTL at both levels, and the RTL ties the scan outputs that placement will
stitch to 0.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns.

``hje_clock_gate`` wraps the kit's integrated clock gate (``ICGx*``, instance
``u_icg``) with ports ``clk``, ``enable``, ``scan_en`` and ``gated_clk``. Its
test enable is driven by ``scan_en`` rather than ``test_mode``, so that scan
capture still tests the functional enables. Clock gates cover the wide
registers: the way-data capture, the match buffer (one gate per entry), the
queue prefetch, the merge FIFOs and output skid buffer, and the ingest skid
buffers.

Floorplan and clocking
======================

The top routes on M1 to M7 and a slice on M1 to M6. M7 runs vertically in
ASAP7, so top wires can cross a slice only from north to south. The engine is
therefore built around a band along its south edge that holds all of the
top's logic and its 16 queue macros, with the four slices above it.

Slice
-----

The macros of a slice stand in one row of mirrored pairs, each pair an MY
macro beside an R0 macro so that their pin edges face a shared channel. The
``fakeram_256x128`` has all its signal pins on one edge, read data in the
southern half and write data, address and enables in the northern half. The
macro row sits along the north of the slice, so the read-data pins face the
compare logic and the slice pins below. At three ways the slice has three
pairs, R way k in MY beside S way k in R0, so the key compare of way k sees
both of its inputs in one channel. The pair channels hold the way-data capture
flops, the write-data drivers and the hold buffers at the table inputs, and
the rows below the macro row take the rest of the logic. All slice pins are on
the south edge, probes to the west, records to the east and the rest between.

The slice utilization is 52%, defined as standard-cell area (taps and clock
tree included, fill and decap excluded) over the slice core less its macros.
Sign-off's ``utilisation_pct`` counts the macros as well and reads higher on
the same slice. Both readings are given in Slice size.

Engine
------

The four slices sit in two columns and two rows, all in R0, with ``u_slice0``
and ``u_slice1`` in the south row and the even-numbered slices in the west
column. The channels between them are 2.16 um between the columns and
10.80 um between the rows, within the 12 um limit. No slice pin faces the
column channel, and a wider one would draw the merge and the north slices'
buses off M7 into it. The south slices meet the band directly. The north
slices' buses run on M7 over the south slices and drop to their pins in the
channel between the rows, which also holds their repeaters. Ingest pins are on
the west edge beside the band, results on the east edge beside the band, and
APB, scan, clocks and resets on the south edge. In the band the data runs from
west to east: ingest and hash, the queues of the west column, then the queues
of the east column, each column's picks under it, and the merge at the east
end.

One third of the M7 tracks over the whole engine is blocked for chip routes
crossing the block, as routing blockages in a regular pattern (16 tracks of
every 48, that is 1.024 um in every 3.072 um). The last stripe is cut short by
the east edge, so that the blockages hold at least a third of the engine's
tracks (1,890 of 5,666, in 119 stripes). The top's LEF leaves these stripes free and
obstructs M7 only over the top's own tracks (*Callicarpa-HJE integration notes*,
section Views). A strip of rows 5.4 um high along the north edge and an M7
column 54.144 um wide up the east side are kept free for the ECO, which moves the
result port to the north edge. The outline is a rectangle with width over
height between 1.0 and 1.3: 1.212 in release 1.4 (362.64 × 299.16 um), against 1.192
in release 1.3 (356.50 × 299.16 um) and 1.115 in release 1.0 (350.35 × 314.28 um).

ECO revision
------------

A second revision moves the result port to the north edge and tightens the
port budgets to 50% input delay on the ingest ports and 55% output delay on
the result port. It is made as an ECO on the routed top. The netlist's logic,
the clock tree and the slice databases stay as they are, no flop is added, and
at most 10% of the top's instances may be added or moved. The ECO'd netlist
must be equivalent to the unchanged RTL. The output skid buffer that drives
the result port is therefore placed at the east end of the band, next to the
pins of both revisions' routes up the east column.

The revision's budgets hold for both directions of each handshake, as the
base's do: ``s_axis_*_tready`` gets 50% of the period as output delay and
``m_axis_res_tready`` 55% as input delay, because each ready runs back over
the same chip wires as the data it paces. The bound on changed cells counts
standard cells without fill and taps on both sides. The limits hold it at 4,150, a
tenth of release 1.1's base top (41,507 such cells). Release 1.4's base top places
40,788, a tenth of which is 4,078, and the revision adds or moves 1,274. Sign-off's
frozen check
counts no fill cell (a probe that removed one fill cell and moved another
and one inverter read 0 cells removed and 1 moved), and the ECO touches no
tap.

The ECO runs in three steps on the base's final top (``eco/``). The first
opens the column's M7 blockage, puts the 434 result pins on M7 at the north
edge in the order of ``eco/north_pins.txt``, spread over the column's free
tracks (492, leaving empty the track beside each reserved stripe, the tracks
beside and between the column's strap pair, the first 24 at the column's west
edge, and four on each side of ``m_axis_res_tready``), and reroutes their
nets. The band's M7
supply straps in the column reach up to the slices' edge, and above that edge
a net can only continue on its own M7 track, so the step cuts those straps,
their vias and the supply pins on them back to just above the highest M6
straps that they feed. The pair that runs on through the slices (Power grid)
stays whole. The second step moves the cells that the base placed
beside the east-edge pins back beside their drivers, one size up, and the
inverters that it left there beside their output registers. It gives each
output a strong SLVT buffer in the band and a repeater in the channel between
the slice rows. Outputs that carry one value (tvalid with ``tkeep[23:0]``, and
``tkeep[47:24]``) are fanned out in the channel instead, over one wire up the
column for each group. A buffer beside the group's source net drives only the
wire to the group's foot buffer, so that the source's other loads don't see
that wire. The tvalid group's source net also carries ``m_axis_res_tvalid``'s
own path to its pin, and with the wire hung on it that path arrived 43 ps later
in release 1.3's first trial (runs record Column straps). ``m_axis_res_tready`` gets a buffer at its pin, a
repeater in the channel and one at the foot of its track, which drives the loads of
the base's input buffer itself; that buffer, the base's hold delay cells at the input
and the base's hold cells between tready and the registers and clock gates it reaches
are taken out, since the base's tready pin lay beside those registers and the
revision's route down the column comes on top. The two clock gates whose enables it reaches get their own
copies of the logic gates in between (buffers and delay cells are passed), beside
them. It then repairs on extracted parasitics, aiming at 16 ps of setup
slack (sign-off read tready's worst path 1.6 ps slower than the flow did in release 1.1), with the result outputs taken 40 ps tighter than their budget for the
reference that flat timing uses, and fills. The third writes the final database and views.

``m_axis_res_tready`` sets the revision's hardest path. It feeds the enables
of the merge's output and skid clock gates, which the tree clocks about 170 ps
before the registers, so the 55% budget leaves about 138 ps from the pin to the
enable for a 250 um route down the column and the gates' own copies. Its two
wires down the column are mostly capacitance to their neighbours when the bus
runs two tracks away, so each runs in a lane of four empty M7 tracks a side
over the slices, and so do the risers of the two fanned groups. The router
lays them first, and M7 blockages then keep the lanes while the neighbours'
wires are routed again, and are removed after. With the lanes the path passed
at SS by 15.4 ps at sign-off in release 1.0 (it missed by 7.4 ps with the bus two
tracks away), and the revision's worst path passes by 18.4 ps in release 1.1, whose
routed repair aims at 16 ps.
Flat timing counts the port budgets from the mean clock arrival over
the slices' registers too. On the result outputs that reads about 40 ps tighter than
the revision's own timing (on ``tdata[101]`` the reference arrived 15.5 ps earlier and
had 24.2 ps less reconvergence credit), so the routed repair takes those outputs 40 ps
tighter; the SLVT buffers and the moved inverters serve the same end. The data
outputs' channel repeaters stay LVT, since some 400 of them share the column's width of
the channel, where SLVT raised the static drop over 1% (runs record ECO revision,
result port north).

Clocking
--------

``clk`` enters on the south edge. The top's tree feeds the band and the four
slice ``clk`` pins, and each slice has a tree behind its pin, which the
top sees through the slice's timing model. ``pclk`` drives only the APB half of
``hje_apb_regs`` in the band. Clock gates sit at the leaves of the trees. The
ECO leaves all clock buffers and clock gates as placed.

Power grid
==========

A slice has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The
macros' supply stripes are on M4, and M5 straps over each macro tie them to
the grid. The top has rails and M5 and M6 straps in the band, the
channels and the north strip, and M7 straps over the whole engine that land on
the slices' M6 pins. Its supply pins are on M7.

In the top the M5 straps stand 2.7 um apart, so that every short row segment
between two queue macros meets a strap of each rail, and the M6 straps 5.4 um
apart. The M7 pairs use the free part of every second period of the M7
reservation (6.144 um apart, 17.7% of M7). The IR analysis draws a slice's
current at the middle of its M6 pins, and the current then runs along those
pins to the nearest M7 strap of its rail, about 3.6 mV for each micron at a
slice's 49 mW. Every rail therefore gets an extra M7 strap within a micron of
the slices' pin midline where the regular pattern leaves none: a pair over the
west column and a VDD strap over the east. The queue macros' M5 straps are
0.408 um wide, for seven-cut vias onto their thin M4 stripes.

The revision's column (ECO revision) is an M7 blockage from the top of the band
to the north edge, so the regular pairs stop at the band there, and the east
50 um of ``u_slice1`` and ``u_slice3`` (their last table pair) lie under no
strap. Their M6 pins would carry that strip's current from the last strap
west of the column, 306.648 um from the west edge. One regular pair therefore
runs on up through the column: the one whose centre line lies nearest the
point two thirds of the way from that strap to the east end of the slices' M6
pins at 356.400 um, that is 339.816 um. A strip fed at both ends drops a
quarter as much as one fed at one end, so with an even load the western span
(fed at both ends) and the eastern one (fed from the pair alone) drop about
alike. The pair is VSS at 336.424 um and VDD at 337.368 um, 0.544 um wide and
0.4 um apart like every pair, with a cut array on each M6 pin and strap of its
rail that it crosses (41 a rail), and its supply pins run its whole length. It
goes into the grid after the routed repair, as metal only
(``flow/hje/column_straps.tcl``), because the base is frozen for the revision:
with the pair in the grid from the start, the routed repair saw its coupling
and resized two hold cells of the base. Over the slices it lies where the
column's blockage keeps the top's signals out, so the base's netlist,
placement, clock tree and signal wiring stay as the routed repair left them,
and sign-off times the base with the pair in place.

The load is not even: the last table pair, which draws 12.8 mW (6.4 mW a
table with the added 3.0 mW), sits in the eastern span. An engine-wide analysis (Engine-wide drop, below)
put release 1.2's worst drop at 27.2 mV on VDD and 27.6 mV on VSS (3.9%), in
``u_slice3``'s easternmost table. With the pair it reads 7.2 mV on VDD and 7.9 mV on
VSS (1.1%), still at that table, since the slices' pins now end at 356.400 um, 5.2 um
further east of the pair than in release 1.3, where the pair read 4.6 and 4.5 mV.
On release 1.2's layout the pair one period east (342.568 um) read 5.1 and 5.2 mV, and
one period west (330.280 um) 8.0 and 8.6 mV, since that leaves the last tables on a
span fed from one end (runs record Column straps). One pair is what the drop calls for.

A track of the column is free for the revision's routes if its wire and
spacing keep one more track clear of every reserved stripe, of each strap of
the pair, and of the gap between the two straps. The pair then takes 27 of
the column's 519 free tracks, which leaves 492: the 434 result routes, the
eight tracks of ``m_axis_res_tready``'s lane, the 24 left empty at the
column's west edge, and 26 to spare. A second pair would take 27 more, one
more than those 26, so it would need a wider column.

The static drop limit is 3% per rail for the engine. Because the drops of the
two levels add, it is split into 2% inside a slice, measured from the slice's
M6 pins, and 1% in the top. At the typical corner's 0.70 V that is 14 mV and
7 mV. The analysis adds 3.0 mW for each ``fakeram_256x128`` and 1.0 mW for
each ``fakeregfile_64x64`` to what their views give at the workload run's
activity, which is also where the logic's share comes from. A queue register
file then draws 7.6 mW at the typical corner and a slice 49 mW in all, as its
own run measures.

Engine-wide drop
----------------

Sign-off analyses each level alone: a slice fed over its M6 pins as ideal
sources, and the top with each slice's current drawn at the middle of its
pins. Neither sees how a slice's current reaches the top's M7 straps along the
slice's own pins, so the project's own check (``make engine-ir``) analyses the
whole engine against the full 3% once more. It replaces each slice instance
by the slice's placed cells, macros and supply wiring, feeds the grid along
the top's M7 supply pins, and gives each instance the power that sign-off's
power reports of the same layouts give it, with the macros' added power
above. The four slices all take the slice's own run, as sign-off's top
analysis does. The layer and cut resistances are the kit's, as the flow's
databases carry them. The check runs for the three tops in ``make signoff``,
against the 3% per rail as a whole, since the drop along a slice's own pins
belongs to neither sign-off share.

On a slice alone the check reads 4.7 mV on VDD and 7.1 mV on VSS where sign-off
reads 3.5 and 6.2 mV, 15 to 35% more for the same grid. Over the engine it reads
less than sign-off's two levels added (7.2 mV against 3.5 mV in the slice and
4.5 mV in the top on VDD, 7.9 mV against 6.2 and 4.0 mV on VSS), because the
top's analysis draws each slice's whole current at the middle of its pins,
while here the current spreads over the slice's M5 straps and rails as well as
its M6 pins. Its figures are estimates in the same way as sign-off's: the
macros' power comes from their abstract views with the added power above, and
each macro draws at its supply pins. The check runs at the typical corner and
the workload's activity alone, and leaves out the chip's grid above M7 and any
change of activity over time.

Sizes and margins
=================

The measured figures in this section, apart from Size and RTL freeze, come
from the trial placement at three ways. Both levels were synthesized with ``WAYS`` = 3 and taken through
floorplan, scan, power grid, placement, repair and a trial clock tree with
hold repair. Nothing is routed yet, so wire figures are estimates from
placement. Figures that rest on the macros' typical-only timing views are
estimates at all corners.

Size
----

The engine was planned at about 111,000 placed cells, and ``WAYS`` may be set
anywhere from 3 to 6. We counted placed cells (taps and repair buffers
included) in a trial placement at four ways and again at three:

====== ========================= ================
WAYS   Placed cells, engine      Macros, engine
====== ========================= ================
4      about 161,600             48
3      about 153,600             40
====== ========================= ================

Both missed the plan, and three ways came nearest within the allowed range,
so ``WAYS`` is 3. Every unit is built at the size that this specification
gives, so the plan's figure is corrected below from the built layouts rather
than the design cut to fit it. The counts in the rest of this section come
from the final layouts of release 1.1, which stitches the scan chains by clock
leaf (Hold cells), beside those of release 1.0 (the layouts of the RTL freeze,
commit f899daf, rebuilt unchanged up to release 1.0), all read by
``scripts/cell_classes.py``. The RTL and the synthesized slice are the same in
both releases.

The engine is built from four hardened slices and the top, and the top places the
slices as blocks. Its size is therefore the cell count of one slice taken four times
plus the top's own cells. Macros are counted apart: 6 ``fakeram_256x128`` in each
slice and 16 ``fakeregfile_64x64`` in the top, 40 in the engine.

We count the cells of each level in three places of the flow: the synthesized
netlist, the database after placement (with scan chains, port buffers and repair at
placement) and the final database (after the clock tree, hold repair, routing, the
timing ECO and fill). ``scripts/cell_classes.py`` reads the netlist and the DEF of a
stage and puts every cell in exactly one class:

=============== =====================================================================
Class           Cells
=============== =====================================================================
logic           combinational cells of the synthesized design, with the few gates
                that setup repair remaps (95 in the slice, 160 in the top)
flops           scan flops and the synchronizers' plain flops
clock gates     the ``ICGx2`` cells of the RTL
taps            well taps and end caps, placed with the floorplan
tree buffers    clock tree buffers and the macro clock buffers
hold cells      delay cells and buffers from hold repair, with the shared padding at
                the macro inputs
repair buffers  buffers and inverters from design and setup repair, the port buffers
                and the port buffers that synthesis writes for constant outputs
ties            tie cells
=============== =====================================================================

The class follows from the instance name that each step of the flow gives the cells it
adds (``clkbuf_*``, ``hold*``, ``rebuffer*``, ``input*`` and so on) and from the master.
Every cell named as a tree buffer also lies on a clock net from a clock port and ends
at clock pins, and no other buffer or inverter does. Fill cells are never part of a
total. The counts agree exactly with the flow's stage summaries after placement and at
the final stage in cells, taps, flops, macros and SLVT cells, and at synthesis with the
synthesis report's cell mix. The summaries' buffers figure is not a class, since it counts the
``BUF`` and ``HB`` masters of every class and leaves inverters out. Note that hold
repair resizes some port buffers to delay cells, which stay repair buffers here.

Cells of each level
~~~~~~~~~~~~~~~~~~~

Release 1.1:

=============== ============ ============ ============ ============ ============ ============
Class           Slice,       Slice,       Slice,       Top,         Top,         Top,
                synthesis    placement    final        synthesis    placement    final
=============== ============ ============ ============ ============ ============ ============
logic           13,433       13,353       13,414       21,884       21,700       21,622
flops           7,810        7,810        7,810        12,194       12,194       12,194
clock gates     34           34           34           58           58           58
taps            0            2,202        2,202        0            4,076        4,076
tree buffers    0            0            529          0            0            788
hold cells      0            0            1,097        0            0            2,507
repair buffers  4            1,852        1,682        52           4,096        4,322
ties            1            0            0            2            16           16
**Total**       **21,282**   **25,251**   **26,768**   **34,190**   **42,140**   **45,583**
Taps aside      21,282       23,049       24,566       34,190       38,064       41,507
Fill            0            0            112,383      0            0            529,139
=============== ============ ============ ============ ============ ============ ============

Release 1.0:

=============== ============ ============ ============ ============ ============ ============
Class           Slice,       Slice,       Slice,       Top,         Top,         Top,
                synthesis    placement    final        synthesis    placement    final
=============== ============ ============ ============ ============ ============ ============
logic           13,433       13,351       13,318       21,890       21,732       21,686
flops           7,810        7,810        7,810        12,194       12,194       12,194
clock gates     34           34           34           58           58           58
taps            0            2,322        2,322        0            4,049        4,049
tree buffers    0            0            513          0            0            787
hold cells      0            0            8,211        0            0            10,060
repair buffers  4            1,784        1,541        52           4,128        3,888
ties            1            0            0            2            16           16
**Total**       **21,282**   **25,301**   **33,749**   **34,196**   **42,177**   **52,738**
Taps aside      21,282       22,979       31,427       34,196       38,128       48,689
Fill            0            0            129,049      0            0            529,051
=============== ============ ============ ============ ============ ============ ============

The flop count is the same at every stage of both levels, because the scan swap
replaces each flop by its scan twin. The top's 18 synchronizer flops stay plain. The
repair stage after placement removes some of the buffers that placement added, so the
final stage can hold fewer repair buffers than placement does. Synthesis writes its own
inverters as logic, which the synthesis report's cell mix counts as buffers. The top's
synthesis differs from release 1.0's by six cells, since it reads the slice's new timing
views. The slice has fewer taps in release 1.1 because its outline is smaller.

Engine cell count
~~~~~~~~~~~~~~~~~

============ ============ ============ ===================== ====================
Stage        Slice        Top          Engine, 4 slices       Engine, taps aside
                                       and the top
============ ============ ============ ===================== ====================
Synthesis    21,282       34,190       119,318               119,318
Placement    25,251       42,140       143,144               130,260
Final        26,768       45,583       152,655               139,771
Final, 1.0   33,749       52,738       187,734               174,397
============ ============ ============ ===================== ====================

The engine's planned size is therefore the final count without fill: 152,655 cells,
that is 26,768 for each slice and 45,583 for the top, taps included (release 1.0:
187,734). It replaces the estimate of about 111,000 (24,000 a slice and 15,000 at the
top), and it is the figure that the stage summaries report. The design keeps the size it
was built at, so only the plan's figure changes. Release 1.4's final stage summaries,
with the window carried through the slice's input buffer, read 27,572 cells a slice and
44,864 for the top, 155,152 for the engine. The tables in this section stay those of
release 1.1.

Where the estimate fell short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ========== ============ ========== ==================
Level       Estimate   Synthesis    Final      Final over estimate
=========== ========== ============ ========== ==================
Slice       24,000     21,282       26,768     +2,768 (+12%)
Top         15,000     34,190       45,583     +30,583 (+204%)
Engine      111,000    119,318      152,655    +41,655 (+38%)
=========== ========== ============ ========== ==================

The slice's synthesized netlist is 2,718 cells under its estimate and its final one
2,768 over. The top is already 19,190 cells over at synthesis and adds 11,393 more in
the layout:

=================================== ========== ========== ============= =============
Added after synthesis               Slice      Top        Engine        Engine, 1.0
=================================== ========== ========== ============= =============
Hold cells                          1,097      2,507      6,895         42,904
Taps                                2,202      4,076      12,884        13,337
Repair buffers                      1,678      4,270      10,982        9,984
Tree buffers                        529        788        2,904         2,839
Ties                                −1         +14        +10           +10
Logic, net change in repair         −19        −262       −338          −664
**Total**                           5,486      11,393     33,337        68,410
=================================== ========== ========== ============= =============

Taps are now the largest part in the slice and repair buffers at the top. Release 1.0's
hold cells sat mostly on the scan chains (see Hold cells below).

The synthesized netlists by unit are given below. Flops, clock gates and macros are
counted exactly by their instance names, which keep the RTL paths. The logic column is
an estimate: each combinational cell is given to the unit of the nearest flop, clock
gate, macro pin or output port in its fan-out, counted in logic levels, and a tie goes
to the unit with the most pins at that depth. A multiplexer in front of a register is
therefore counted with that register. The merge's FIFO read select, for example, falls
to the output and skid registers, and the match buffer's head select to the slice's
output register. The top's slice hash sits in the ingest row. The bucket hash of each
pick feeds only the dispatched bucket flops, so its cells get a row of their own with
those 32 flops.

=================================== ======== ======== ============ ======== ==========
Top unit                            Flops    Clock    Logic (est.) Other    Cells
                                             gates
=================================== ======== ======== ============ ======== ==========
Merge FIFOs                         4,680    24       1,029        0        5,733
Merge output and skid registers     772      2        4,290        47       5,111
Merge input registers               772      0        4            0        776
Merge round-robin and credits       16       0        103          0        119
Queues with prefetch                2,256    16       4,183        1        6,456
Ingest, with the slice hash         1,324    4        3,486        0        4,814
Picks                               1,324    8        2,928        0        4,260
Picks' bucket hash                  32       0        3,798        0        3,830
Counters                            662      1        1,209        0        1,872
APB registers and crossings         346      3        849          0        1,198
Reset synchronizers                 10       0        11           0        21
Scan ports                          0        0        0            6        6
**Total**                           12,194   58       21,890       54       34,196
=================================== ======== ======== ============ ======== ==========

The other column holds the synthesis port buffers (47 copies of ``m_axis_res_tvalid``
on ``m_axis_res_tkeep``, 5 on the scan outputs) and the two ties. The merge alone comes
to 11,739 cells, 78% of the top's estimate. Its FIFOs store 4,608 flops of record data
(four slices, six entries, 192 bits), its input registers 768 and its output and skid
registers 768 more. The queues hold 2,048 head and spare flops in front of their register
files, the picks 1,024 pick and dispatch flops and 256 watermark flops, and the ingest
768 skid and write flops and 256 flops of the other stream's head timestamps. The
counters take 640 flops for the counts and their snapshot.

=================================== ======== ======== ============ ======== ==========
Slice unit                          Flops    Clock    Logic (est.) Other    Cells
                                             gates
=================================== ======== ======== ============ ======== ==========
Bucket state                        1,536    0        5,496        0        7,032
Match buffer                        4,070    21       695          0        4,786
Output register                     193      1        2,451        0        2,645
Input buffer                        826      6        1,547        0        2,379
Emit stage                          324      1        785          0        1,110
Table stage (to the macro inputs)   0        0        1,051        0        1,051
Read stage                          134      1        761          0        896
Table capture flops                 384      3        388          0        775
Compare stage                       166      1        243          0        410
Input register                      171      0        2            0        173
Match credits                       4        0        11           0        15
Probe credit and reset register     2        0        3            0        5
Scan outputs                        0        0        0            5        5
**Total**                           7,810    34       13,433       5        21,282
=================================== ======== ======== ============ ======== ==========

The match buffer holds 4,053 entry flops (21 entries of 193 bits) and the bucket state
1,536 (two bits of pointer and a full flag for each of 2 × 256 buckets).

Hold cells
~~~~~~~~~~~

We followed each hold cell through buffers and inverters to the flop and macro pins it
feeds, and counted it with the group that holds most of those pins. In release 1.0, hold
cells made up 24.3% of the final slice and 19.1% of the final top; in release 1.1 they
make up 4.1% and 5.5%.

=================================================== ========== ======== ========== ========
Slice endpoints                                     1.0: cells 1.0:     1.1: cells 1.1:
                                                               pins                pins
=================================================== ========== ======== ========== ========
Scan inputs (SI) of the match buffer entries        5,626      3,703    201        200
Scan inputs (SI) of the other flops                 1,850      1,482    98         96
Input register data from the slice ports            297        169      329        171
Table macro write data (``wd_in``)                  251        292      214        291
Emit stage data from the table capture flops        94         96       103        103
Compare stage data from the read stage              70         70       83         83
Others                                              23                  69
**Total**                                           8,211               1,097
=================================================== ========== ======== ========== ========

=================================================== ========== ======== ========== ========
Top endpoints                                       1.0: cells 1.0:     1.1: cells 1.1:
                                                               pins                pins
=================================================== ========== ======== ========== ========
Scan inputs (SI) of the merge FIFO entries          5,397      4,030    181        170
Scan inputs (SI) of the other flops                 2,719      2,264    262        205
Merge input registers from the slices' records      837        257      365        218
Ingest registers from the ``s_axis_*_tdata`` ports  631        577      1,034      552
Pick registers                                      209        166      252        290
Queue register file inputs (addresses, data and     168        210      40         62
enables)
Others                                              99                  373
**Total**                                           10,060              2,507
=================================================== ========== ======== ========== ========

In release 1.0 the scan shift paths took 7,476 hold cells in the slice (91%) and 8,116
in the top (81%); in release 1.1 they take 299 and 443. Functional paths take 798 in the
slice (735 in release 1.0) and 2,064 in the top (1,944). Many of release 1.0's cells
on a shared driver's net fed scan inputs and data inputs at once and were counted with
the scan inputs, so part of the functional rise is that count moving. The shared padding
at the table inputs comes to 112 cells in the slice; the queues' register files need
none at the top now (14 in release 1.0).

The cause. Each chain link runs from a flop's QN straight to the next flop's scan input,
with no logic on the way, but clock-to-output alone meets hold where the two flops share
clock: the median clock-to-QN at FF is 31.5 ps against a library hold time of 6.3 ps,
8 ps of uncertainty and the flow's 8 ps margin in the slice. Release 1.0 stitched the
chains by location at placement, before the tree existed, so three links in four joined
flops on different clock leaves. Between leaves the hold check meets the tree's skew
between branches (median -4.8 ps in the slice) and the 5% derates on the two unshared
branches (median -9.5 ps), about -14 ps together. None of release 1.0's links within one
leaf missed hold before repair, and 4,552 of the 5,873 between leaves did (runs record
Scan chain hold). Release 1.1 stitches the chains again once the tree is built, with
each leaf's flops together, and pads the hold that remains before routing with the delay
cells that give the most delay per area (HB3xp67 and HB4xp67).

Sign-off's size figures
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off size check judges the synthesized netlist. Its ``cells`` setting is the
planned size of a level, and the netlist may hold 1.5 times that with buffers and ties
left aside, which is the figure ``logic_cells``. In the classes above that figure is
logic, flops and clock gates at synthesis. ``synth_cells`` counts every cell of the
netlist. The placement check reports ``placed_cells``, the final cells without taps and
fill, and sets no limit on it.

==================== ============ ============ ==================================
Figure               Slice        Top          Counts
==================== ============ ============ ==================================
``synth_cells``      21,282       34,196       every cell at synthesis
``logic_cells``      21,277       34,142       less buffers and ties, judged
                                               against 1.5 × ``cells``
``cells`` setting    48,000       30,000       twice the estimate
limit                72,000       45,000
``placed_cells``     31,427       48,689       final cells, taps and fill aside
==================== ============ ============ ==================================

The levels check adds the levels' ``logic_cells`` to 119,250 for the engine
(4 × 21,277 + 34,142). None of these figures holds the taps, repair buffers, tree
buffers and hold cells that the layout adds, which are the 68,410 cells between the
synthesized engine and the final one.

Slice size
----------

The slice width follows from its macro row. A pair takes two 16.72 um macros
and a channel c between them, rounded up to whole 0.054 um sites, which gives
the pair pitch p. With a gap g between pairs and a core margin e::

    p        = 2 * 16.72 + c                  (rounded up to whole sites)
    W_core   = WAYS * p + (WAYS - 1) * g
    W_slice  = W_core + 2 * e

The core height is the macro row plus the rows below it, which hold the logic at
the 52% utilization. The rows are whole multiples of 2.16 um, so that the macro
pins sit on M4 tracks::

    A_macros = 2 * WAYS * 16.72 * 84.0          = 8,427 um2 at three ways
    A_cells  = (A_synth + A_scan) * (1 + growth)
    H_rows   = (A_cells / 0.52 + A_macros) / W_core - 84.0   (in 2.16 um steps)
    H_core   = H_rows + 84.24
    H_slice  = H_core + 2 * e

A_synth is the synthesized cell area and A_scan what the scan swap adds. The
growth is what taps, port buffers, repair, the tree and hold padding add by the
final stage. Release 1.1 measured it on its own flow: with the chains stitched by
clock leaf the final cells came to 4,605 um2 against 4,134 um2 of synthesized cells
with their scan twins, 11.4% more. Release 1.0, stitched by location, grew 20.7%
(4,989 um2), and its floorplan allowed 20%.

At the least channel of 11.88 um three pairs make a core only 136 um wide, and so
tall that the engine comes out narrower than high. The floorplan script
(``flow/hje_slice/floorplan.tcl``) therefore tries channels from 11.88 um up in
steps of 0.432 um and, for each, the whole number of 2.16 um rows nearest to H_rows
and one row more or less. It estimates the engine for each outline, with the top's
band taken at release 1.0's area (about 23,900 um2, queues included), and of the
outlines whose engine lies within 0.05 of 1.15 wide to high (the middle of the
allowed 1.0 to 1.3) takes the one whose planned utilization lies nearest 52%. The
pairs keep 2.16 um apart (twice the macro halo), because the tables' M4 edge shapes
break the spacing rule where they abut, so g = 2.16 um, and e = 2.16 um.

In release 1.4 this gives c = 22.68 um, p = 56.16 um, H_rows = 17.28 um, a core of
172.80 × 101.52 um and a slice of 177.12 × 105.84 um (18,746 um2), planned at 52.0% for
4,737 um2 of cells with an engine estimate 1.197 wide to high. Releases 1.1 to 1.3, with
fewer flops in the slice, took c = 21.82 um and a slice of 174.53 × 105.84 um
(18,472 um2). Release 1.0's search, which widened c only until the estimate reached 1.15
and rounded the rows up, gave a core of 167.62 × 108.00 um and a slice of
171.94 × 112.32 um (19,312 um2). The utilization of release 1.4's slice came out as
follows (the flow's stage summaries):

==================================== ====== ================= =================
Stage                                Cells  Specification's   Sign-off's
                                            figure            ``utilisation_pct``
==================================== ====== ================= =================
Placement                            25,833 49.2%             73.6%
Repair                               25,892 49.5%             73.8%
Clock tree and hold repair           27,148 51.7%             74.9%
Final                                27,572 52.0%             75.0%
==================================== ====== ================= =================

The final slice is at 51.97% by this specification's definition, within 0.03 points
of the target (release 1.1's final slice: 52.3%, release 1.0's: 51.6% in its larger
outline). Sign-off's measure reads 75.0% on the same slice.

The 377 pins of a slice fit along its south edge with room to spare. At two
M5 tracks (0.048 um pitch) each they need 36 um of the 177.12 um edge.

Engine size
-----------

With a column channel g_c, a row channel g_r, a core margin m, a band of
height H_band and a north strip H_north::

    W_engine = 2 * W_slice + g_c + 2 * m     (then to the M7 pattern, below)
    H_engine = H_band + 2 * H_slice + g_r + H_north + 2 * m

============ ============ ============ =============================================
Term         1.4 (um)     1.0 (um)     Origin
============ ============ ============ =============================================
W_slice      177.12       171.94       Slice size
H_slice      105.84       112.32       Slice size
g_c          2.16         2.16         no slice pin faces the column channel
g_r          10.80        10.80        the north slices' pins and repeaters
H_north      5.40         5.40         rows kept free for the ECO's buffers
m            2.16         2.16
H_band       66.96        69.12        the top's cells at 45% of the band's rows
============ ============ ============ =============================================

The width comes to 360.72 um in release 1.4. The floorplan then widens the east core
margin by 1.92 um, so that the die's east edge lies 0.144 um into a reserved M7
stripe, as release 1.0's edge did by chance (below). This gives an engine of
362.64 × 299.16 um (108,487 um2), 1.212 wide to high, against release 1.3's
356.50 × 299.16 um (106,649 um2, 1.192) and release 1.0's 350.35 × 314.28 um
(110,109 um2, 1.115). The top's cell area is taken 35% above the
netlist's for taps, repair and the tree. A first fit that took 12% gave a band
of 58.32 um and an engine of 349.49 × 299.16 um (1.168), and missed timing at
the merge by 75 ps after repair, so the band was made taller. Release 1.1 keeps the
band's sizing; the band is lower only because the slices are wider.

The band is sized for the top's cells at 45% of its rows, looser than the
slice because it carries the ingest buses, the records of all four slices and
the result bus along its length, beside the 16 queue macros::

    H_band = (A_top / 0.45 + 16 * 8.36 * 28.0) / (2 * W_slice + g_c)

rounded up to 2.16 um. In release 1.4 that is 66.96 um for 8,855 um2 of the top's
cells. The aspect limit of 1.3 alone would need only about 47 um, so the band is set
by the top's cells. Each column's eight queue macros stand in four facing pairs at the
bottom of the band, 108 um of the column's 177.12 um.

M7 has a 0.064 um pitch, so the engine's 362.64 um hold 5,666 M7 tracks, of
which 16 in every 48 are blocked, and the last of the 119 stripes is cut to 0.144 um
by the east edge (1,890 tracks, 33.4%). The M7 supply straps
are pairs of 0.544 um straps in the free part of the pattern, one pair every
6.144 um, with the extra straps over the slices that Power grid describes.
Each north slice has 377 signals, which cross the south slice below it on M7.
Over one slice width about 1,840 tracks are free of the blockages, so these
buses take 20% of them, or about 35% once the straps are counted.

After the ECO the result port's 434 signals run up the east side to the north
edge. At two thirds of the tracks free they need at least 41.7 um of M7 width.
Release 1.0's column was 48 um wide and left 461 tracks free of the blockages and
one track clear of every stripe (the ECO leaves the track beside a stripe empty),
19 more than the 434 wires and tready's 8 lane tracks. On release 1.1's base that
was too few for the lanes that the ECO keeps beside tready's and the risers' long
runs (runs record Scan chain hold, builds C to G), so the column is now 54.144 um
wide, two reservation periods more, and leaves 519 tracks free. It grows to the
west, over 6.144 um more of ``u_slice1`` and ``u_slice3``. The grid generator
keeps the supply straps out of the column's blockage, so above the band the
column holds only the one strap pair that release 1.3 adds for the east slices'
supply, and 492 tracks stay free (Power grid). In the band the straps do run
through the column, up to the slices' edge, and the ECO cuts them back, all but
that pair (ECO revision).

Timing budgets
--------------

The core clock period is 833 ps with 25 ps of setup uncertainty. The budgets
below are the period less the uncertainty and, where a macro takes part, its
derated timing. OCV takes a further 5% of each path's delay. The macros'
clock-to-output of 218 ps and setup of 50 ps are typical figures, derated by
10% to 240 ps and 55 ps.

=============================== ===================================================
Path                            Budget
=============================== ===================================================
Table stage (slice)             753 ps from the clock edge to the macro inputs, for
                                the bucket state read, way select, fan-out to
                                2 × ``WAYS`` macros and hold buffers. This is the
                                slice's tightest path, so hold padding on a macro
                                bus is shared ahead of its fan-out.
Read stage (slice)              568 ps from macro output to the capture flops
Head pick (top)                 808 ps for the compares against the other head
                                and the watermark and the pop. The loop cannot be
                                pipelined.
Slice ports                     516 ps inside the slice from an input pin to its
                                first flop or from the clock edge to an output pin
                                (35% of the period outside, see below)
Ingest inputs                   475 ps to the first flop (40% input delay), 392 ps
                                after the ECO (50%)
Result outputs                  433 ps from the clock edge to the pin (45% output
                                delay), 350 ps after the ECO (55%)
APB ports                       5 ns (50% of ``pclk``)
Crossings between the clocks    833 ps of delay on each synchronized and qualified
                                path
=============================== ===================================================

Every slice port has a flop on both sides of the boundary, so the share of
the period left outside the slice must cover the top's flop and the wire to
the slice pin. A
north slice's buses run up to about 400 um on M7 across the south slice, with
four repeater stages. At SS the top flop's clock-to-output is about 65 ps and
each 100 um stage with its wire about 45 ps, so the top spends about
65 + 4 × 45 = 245 ps, or 257 ps with the 5% derate. We therefore leave 35% of
the period (292 ps) outside the slice for its inputs. An output sees the same
wire and the top flop's setup of about 21 ps, about 210 ps derated, and gets
the same 35%, which keeps about 80 ps for skew between the two clock trees.

RTL freeze
==========

The RTL was frozen once both levels had reached GDS and their whole
sign-off runs, flat timing and the project's own target checks had passed.
From then on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI. The sizes at the freeze are derived
from the slice's final layout with the same formulas as in Slice size and
Engine size.

The slice's standard cells (taps, clock tree and hold buffers included, fill
excluded) take A_cells = 4,988.9 um2, and its six table macros
A_macros = 8,426.9 um2. The core is W_core = 167.62 um wide, set by the macro
row. At 52% utilization::

    A_core  = 8,426.9 + 4,988.9 / 0.52       = 18,020.9 um2
    H_rows  = 18,020.9 / 167.62 - 84.24      = 23.27 um, rounded up to 23.76 um
    H_core  = 23.76 + 84.24                  = 108.00 um
    slice   = (167.62 + 2 * 2.16) x (108.00 + 2 * 2.16)
            = 171.94 x 112.32 um             = 19,312 um2

which is the slice as built, at 51.6% utilization (74.1% by sign-off's
``utilisation_pct``). The engine around four such slices, with the 69.12 um
band, the 10.80 um row channel, the 5.40 um north strip and 2.16 um margins,
is 350.35 x 314.28 um, 110,108 um2, 1.115 wide to high.

These are release 1.0's outlines. Release 1.1, whose hold cells on the scan chains fell
from 7,476 to 299 a slice, derived the slice outline again from its own final cell area:
174.53 × 105.84 um at 52.3%, in an engine of 356.50 × 299.16 um. Release 1.4, whose
slice carries each probe's window through its input buffer, derives it once more
(Slice size): 177.12 × 105.84 um at 52.0%, in an engine of 362.64 × 299.16 um
(Engine size).


Four-way derivative
===================

The released engine runs at ``WAYS`` = 3. The four-way derivative builds the same RTL
at ``WAYS`` = 4, the setting that the requirements plan: 8 ``fakeram_256x128`` in each
slice, 32 in the engine with its 16 ``fakeregfile_64x64``, 48 macros in all, and a
window of 256 buckets × 4 ways × 4 slices = 4,096 tuples per stream (3,072 at three
ways). Function, ports, clocks, modes, port budgets, pin sides and scan structure are
those of the released engine; only ``WAYS`` and what follows from it differ.

Names and build
---------------

================================== ==========================================================
Item                               Derivative
================================== ==========================================================
slice level (module ``hje_slice``) ``hje_4way_slice``: ``designs/hje_4way_slice.json``,
                                   ``signoff/hje_4way_slice.toml``, ``flow/hje_4way_slice/``
top level (module ``hje``)         ``hje_4way``: ``designs/hje_4way.json``,
                                   ``signoff/hje_4way.toml``, ``flow/hje_4way/``
how ``WAYS`` is chosen             the define ``HJE_WAYS`` (``rtl/hje_pkg.sv``, default 3),
                                   set to 4 by both design descriptions for synthesis and
                                   for the bench; no instance overrides a parameter
bench vectors                      ``tests/cases/ways4/``, generated by the same model at
                                   four ways and passed as ``+cases=tests/cases/ways4``
constraints                        those of the released engine (``constraints/hje_*``)
build                              ``make DERIVATIVE=4way TARGET`` runs the base's targets in
                                   ``build/hje_4way_slice`` and ``build/hje_4way``
================================== ==========================================================

The define changes nothing at its default: in release 1.2, which added it, the
synthesized netlists of both levels were byte for byte those of release 1.1. The
derivative has no ECO revision: the north strip and the east M7 column are kept so that
the revision's script can run on it later.

Slice outline
-------------

The slice keeps the released floorplan: one row of mirrored pairs along the north
edge, R way k (MY) beside S way k (R0) around one channel, the logic rows below and
every pin on the south edge. At four ways the row holds four pairs. Each macro is
16.72 × 84.00 um, so the eight take A_macros = 11,235.8 um2.

The standard cells are planned from the synthesized netlist with its scan twins,
about 4,630 um2 in release 1.4, plus 13.9% for taps, port buffers, repair, the clock
tree and hold cells (the growth that the first four-way trial measured from synthesis
to its final layout; release 1.1's slice grew 11.4%)::

    A_cells = 4,630 × 1.139                        = 5,274 um2
    A_core  = 11,235.8 + 5,274 / 0.52              = 21,378 um2

The pair channel c sets the row: a pair is snap(16.72 + c) + 16.72 um wide on the
0.054 um site grid, and neighbouring pairs stand 2.16 um apart (twice the macro
halo). At the least channel of 11.88 um the row is 187.92 um wide. The logic rows
take the whole number of 2.16 um rows nearest to 52%, and among the outlines whose
engine lies within 1.22 ± 0.06 wide to high the one nearest 52% is taken
(``flow/hje_slice/floorplan.tcl`` with ``flow/hje_4way_slice/setup.tcl``)::

    channel c = 12.312 um: pair 45.792 um, row 4 × 45.792 + 3 × 2.16 = 189.648 um
    H_core  = 28.08 (13 logic rows of 2.16) + 84.24 (macro rows) = 112.32 um
    utilization = 5,274 / (189.648 × 112.32 − 11,235.8)         = 52.4%
    slice   = (189.648 + 2 × 2.16) × (112.32 + 2 × 2.16)
            = 193.968 × 116.64 um                                = 22,624 um2

Kept at the base slice's height (105.84 um, a 101.52 um core), 52% would need a
core 210.6 um wide, a slice of about 215 × 106 um and, with the band below, an engine
of about 436 × 299 um, 1.46 wide to high, outside 1.0 to 1.3. Wider channels only widen
the slice further, so the slice grows in height instead. At the least channel
(11.88 um) the outline with 13 logic rows plans 53.4% and the one with 14 plans 51.3%,
both further from 52% than the outline taken, so the search took the next channel,
12.312 um. The final slice is at 51.9% by this specification's definition (77.3% by
sign-off's ``utilisation_pct``). Releases 1.2 and 1.3 built the derivative's slice at
195.70 × 114.48 um (22,403 um2).

The derivative's die-area goals, 22,410 um2 for the slice and 126,430 um2 for the
engine, keep release 1.2's outlines. Held to 22,410 um2 the slice with the window in
its input buffer reads 53.1 to 53.5%, so both goals are listed in ``signoff/pending``
as not matching the 52% requirement, and the outlines above exceed them.

Engine outline
--------------

The engine keeps the released arrangement: two columns and two rows of slices above
the band, channels of 2.16 um between the columns and 10.80 um between the rows (at
most 12 um), the 5.40 um north strip, the 54.144 um east M7 column, the east edge
0.144 um into a reserved M7 stripe, and 2.16 um core margins. The base sizes the band
by the top's own cells at 45% of its rows beside the queues (``flow/hje/floorplan.tcl``).
Under the wider slices that gives a lower band, 60.48 um against release 1.1's
66.96 um, while the buses that cross it from west to east and the slice pins along its
top edge are as many as in the base. The derivative's first trial at global route left
54 edges over the adjusted capacity there (release 1.1: 6), so the band keeps release
1.1's height (``band_min_height`` in ``flow/hje_4way/setup.tcl``)::

    core width = 2 × 193.968 + 2.16                         = 390.10 um
    band       = max(8,831 um2 / 0.45 + queues over the core
                     = 60.48 um, 66.96 um)                   = 66.96 um
    engine     = 396.43 × 320.76 um (east edge on the stripe) = 127,160 um2
    width over height                                        = 1.236

The engine therefore lies inside 1.0 to 1.3, in its upper half: the row of four pairs
sets the slice's width, and a slice made taller at the same utilization would need
narrower channels than the pairs' least. Release 1.3's derivative was
399.50 × 316.44 um, 1.262 wide to high. (The slice's outline search estimates the band
from release 1.0's 23,900 um2, 62.64 um under these slices, and so reads the engine as
394.4 × 316.4 um, 1.246 wide to high; the band does not change its choice, which goes
by utilization.)

One third of the M7 tracks is reserved as in the base (16 of every 48 tracks over the
whole engine, the last stripe cut by the east edge, 2,066 of 6,194 tracks in 130
stripes), and the north slices' buses cross the south slices on the remaining two
thirds. The slice is 16.85 um wider than the base's, so each slice offers about 10%
more free M7 tracks (about 2,020 against 1,840) for the same buses, whose widths do not
depend on ``WAYS``.

The 512-bit read path
---------------------

Each cycle the read stage takes 4 × 128 bits from the probed table's four macros while
a macro of the other table is written. Every way's data is captured in its own pair
channel, beside the pins of the two macros of that way, so each way's path from the
macro's read-data pins to its capture flops is as long as at three ways: about 2 to
12 um across the channel. The read stage's budget (568 ps after the macros' derated
240 ps clock-to-output, Timing budgets) is therefore unchanged. What grows is the
compare and emit logic after the capture flops, which now spans four channels over a
row 190 um wide (three over 173 um at three ways), and the table stage's fan-out from the
bucket state to 2 × 4 macros (753 ps budget). The trial at placement and global route
(runs record Four-way derivative) measures both.

Port budgets
------------

The slice's port budgets are derived again from the derivative's floorplan. A north
slice's pins lie on its south edge, facing the row channel. The longest bus runs from
the band over a south slice (116.64 um) and the row channel (10.80 um), along up to a
slice's width (193.97 um) and up to the band's height (66.96 um): about 388 um on M7,
27 um more than in the base (361 um) but within the four stages of about 100 um that
the base's budget assumed. The top still spends about 65 + 4 × 45 = 245 ps,
or 257 ps derated, so 35% of the period (292 ps) left outside the slice still holds
and leaves inputs 35 ps for skew between the clock trees (outputs about 80 ps). The
slice's constraints are therefore those of the base, and flat timing of the engine
checks the boundary paths with both trees. At FF the same paths are about 40% faster, and the
minimum input and output delays of 0 leave the hold of the slice's port paths to the
slice, as in the base.

Clocks
------

The slice's tree feeds four pairs of macros; each pair's two clock pins (about 27 fF
each) share one BUFx12f within 30 um, as in the base. The top's tree and its macro
clocking are unchanged. Scan chains are stitched by location at placement and again
by clock leaf after the tree, as in release 1.1, in the same 4 chains per slice and
21 at the top.

Power and IR drop
-----------------

The analysis adds 3.0 mW for each ``fakeram_256x128``, 24 mW for the eight tables of a
slice (18 mW at three ways). The shares of the 3% per rail stay 2% inside a slice
(14 mV at 0.70 V) and 1% in the top (7 mV). The slice grid keeps its pitches, so its
drop grows only with its current. In the top a slice's current is drawn at the middle
of its M6 pins and runs along them to the nearest M7 strap of its rail, about 3.6 mV
for each micron at 49 mW and so about 4.6 mV at the derivative's 63 mW. The top's grid
puts a strap of each rail within a micron of every slice's pin midline, which
``flow/hje/pdn.tcl`` works out from the slices' pins and so follows the wider slice.

The derivative's sign-off runs measure at the workload: a slice draws 62.8 mW at TT
(51.0 mW of it in its tables; 49.3 mW at three ways) and drops 3.5 mV (0.50%) on VDD
and 4.2 mV (0.60%) on VSS, and the engine draws 385.9 mW and its top drops 5.3 mV
(0.75%) on VDD beside ``u_slice1`` and 5.8 mV (0.83%) on VSS beside ``u_slice0``. The column's strap pair follows the
same rule as the base's (Power grid): the last strap west of the column stands at
337.368 um and the slices' M6 pins end at 390.096 um, which puts the point two thirds
of the way at 372.520 um and the pair at VSS 373.288 um and VDD 374.232 um, with 45 cut
arrays a rail. The engine-wide analysis put release 1.2's derivative at 30.8 mV on VDD
and 32.0 mV on VSS (4.6%) in ``u_slice1``'s easternmost table, and reads 7.1 mV on
both rails (1.0%) with the pair, in ``u_slice3``'s tables.
