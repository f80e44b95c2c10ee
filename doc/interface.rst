=========================
Callicarpa-HJE interface
=========================

.. |2^30| replace:: 2\ :sup:`30`
.. |2^32| replace:: 2\ :sup:`32`

The engine ``hje`` takes two tuple streams on AXI4-Stream slave ports, sends
match records on an AXI4-Stream master port and is configured over APB. This
document gives everything that can be seen at those ports and at the ports of
the slice ``hje_slice``. The function behind them (formats, hash, ordering,
tables, resets and crossings) is specified in *Callicarpa-HJE specification*.

Top ports
=========

The ports appear in the module header in this order. Each output comes
straight from a flop (or, for the scan outputs, from a slice or a tie in the
RTL), and no input reaches an output without passing a flop.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 8 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``s_axis_r_tdata``
     - in
     - 128
     - clk
     - west
     - R tuple
   * - ``s_axis_r_tvalid``
     - in
     - 1
     - clk
     - west
     -
   * - ``s_axis_r_tready``
     - out
     - 1
     - clk
     - west
     -
   * - ``s_axis_r_tuser``
     - in
     - [0:0]
     - clk
     - west
     - 1 marks a punctuation beat
   * - ``s_axis_s_tdata``, ``s_axis_s_tvalid``, ``s_axis_s_tready``,
       ``s_axis_s_tuser``
     - as R
     - as R
     - clk
     - west
     - S stream, same as R
   * - ``m_axis_res_tdata``
     - out
     - 384
     - clk
     - east
     - Two match records
   * - ``m_axis_res_tvalid``
     - out
     - 1
     - clk
     - east
     -
   * - ``m_axis_res_tready``
     - in
     - 1
     - clk
     - east
     -
   * - ``m_axis_res_tkeep``
     - out
     - 48
     - clk
     - east
     - Marks the records present
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - south
     -
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - south
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 21
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - south
     - Scan chain outputs

After the ECO the result port moves to the north edge. Nothing else at the
ports changes.

Ingest ports
============

The R and S ports behave alike. A beat is transferred at a rising ``clk`` edge
with ``tvalid`` and ``tready`` high. ``tdata`` carries a tuple (key in bits
63:0, timestamp in 95:64, payload in 127:96). With ``tuser[0]`` = 1 the beat
is a punctuation, which carries only a timestamp in bits 95:64 and raises the
stream's watermark. The ports have no ``tkeep`` or ``tlast``, and each beat
is a full 16 bytes. The source keeps the usual AXI4-Stream rules and the
stream rules of the specification (section Stream rules).

``tready`` comes from a flop behind a two-entry skid buffer. It is high in a
cycle when, after the preceding edge, the core is out of reset and ready and
the skid buffer has at least one free entry. The port therefore takes a beat
every cycle while the queue-write stage keeps up, and ``tready`` falls in the
cycle after a held beat lets the buffer fill. ``tready`` is low while:

* the core is in reset, as given in Resets at the ports,
* the configuration has not yet arrived after a core reset
  (``STATUS.CORE_READY`` reads 0),
* a beat is held at the write stage because its queue is full or by the lead
  rule. The held beat is the head entry of the skid buffer, so a port takes at
  most one beat behind it before ``tready`` falls.

When a queue's slice pops nothing, the port accepts 69 beats for that queue
before ``tready`` falls, at three and at four ways: 64 in the queue's
register file (``QUEUE_DEPTH``), 3 read ahead towards its head (the macro's
read register, the spare entry and the head) and 2 in the skid buffer.

The lead rule (specification section Lead rule) holds a beat while its
timestamp t leads the other stream's watermark w, or the head of one of the
other stream's queues, by more than |2^30|, that is while
``(t - w) mod 2^32`` lies strictly between ``32'h4000_0000`` and
``32'hC000_0000``. For example, with the other stream's watermark at
``32'h0000_0100``, beats up to ``32'h4000_0100`` pass and a beat at
``32'h8000_0100`` waits. A source whose stream has ended must therefore keep
sending punctuation as the other stream advances, or the other port's
``tready`` falls and stays low once that stream is |2^30| ahead.

A beat once accepted is either queued, counted as late or punctuation, or lost
in a later core reset. Nothing else drops a beat.

Result port
===========

A beat is transferred at a rising ``clk`` edge with ``tvalid`` and ``tready``
high. It carries one or two records.

================== ============ ====================================
Bits               Field        Present when
================== ============ ====================================
``tdata[191:0]``   record 0     always (``tkeep[23:0]`` all ones)
``tdata[383:192]`` record 1     ``tkeep[47:24]`` all ones
================== ============ ====================================

A valid beat always has ``tkeep[23:0]`` all ones. ``tkeep[47:24]`` is either all
ones or all zeros, and no beat carries record 1 without record 0. The bits of
an absent record carry no meaning. There is no ``tlast``. While ``tvalid`` is
low, ``tkeep`` reads 0, except in the cycle after edge 3 (4) of a core reset,
in which ``tkeep[47:24]`` can read all ones. It follows the output register's
second-record flag, which the reset clears one cycle after ``tvalid``, whatever
beat the register held at edge 3.

``tvalid``, ``tdata`` and ``tkeep`` come from flops. Once ``tvalid`` is high,
the beat is held unchanged until it is taken, except that a core reset
withdraws it (``tvalid`` falls and the beat is lost). ``tready`` may stay low
for any length of time without loss of records. While ``tready`` is high the
port can send one beat per cycle. Which records share a beat, and in which
order records leave, is free.

Results
-------

Within each slice the engine processes tuples in (timestamp, stream) order
with R before S on equal timestamps, as the specification defines. A probe of
stream X yields one record for each entry of the other stream's table in its
bucket that is valid, live and has an equal key when the probe passes the
table stage. The reference model computes the same multiset without timing.
It takes each slice's tuples in that order, matches each one against the
other stream's entries in its bucket and then writes it into its stream's
table in ring order.

An R tuple and an S tuple with equal keys, both queued within one core reset
period, give one record when all of these hold:

* neither was dropped as late,
* ``(later.timestamp - earlier.timestamp) mod 2^32`` is at most the window
  that the later one's probe uses, where later and earlier refer to the
  processing order,
* fewer than ``WAYS`` tuples of the earlier one's stream were written to the
  same bucket between the two, so the earlier entry was not overwritten.

Otherwise they give no record. The modular window check means that an entry
can also match a probe |2^32| or more units after it (specification section
Window).

Records of a tuple that is still queued appear only after the other stream's
watermark has passed it, so the result set is complete only once both streams
have closed with punctuation.

APB registers
=============

The APB slave has zero wait states outside the first cycles after
``presetn`` (see Resets at the ports). It loads ``apb_pready``, ``apb_prdata``
and ``apb_pslverr`` at the ``pclk`` edge that ends the setup phase
(``apb_psel`` = 1, ``apb_penable`` = 0). In the access phase ``apb_pready`` is
1 and the transfer completes at the next edge, so each transfer takes two
``pclk`` cycles. An access phase found with ``apb_pready`` low, which happens
only after a ``presetn``, loads the three flops at the next edge out of reset,
and the transfer completes one cycle later. A write takes effect at the edge
that completes it.
``apb_pready`` is 0 outside access phases, and ``apb_prdata`` and
``apb_pslverr`` are valid only while it is 1. ``apb_prdata`` is 0 for writes
and for errors. There is no ``pstrb``, and a write sets all 32 bits.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ID
     - RO
     - ``0x484A_0001``
     - Constant
   * - ``0x004``
     - CONTROL
     - WO
     - 0
     - Bit 0 is SNAPSHOT. Writing 1 requests a snapshot and writing 0 has
       no effect. Other bits are ignored.
   * - ``0x008``
     - STATUS
     - RO
     - see below
     - Bit 0 SNAPSHOT_BUSY, bit 1 CONFIG_BUSY, bit 2 CORE_READY, bits 31:3
       read 0
   * - ``0x010``
     - WINDOW
     - RW
     - ``0x0000_1000``
     - Window length in timestamp units
   * - ``0x014``
     - SEED_LO
     - RW
     - ``0x7F4A_7C15``
     - Seed bits 31:0, taken at the next core reset release
   * - ``0x018``
     - SEED_HI
     - RW
     - ``0x9E37_79B9``
     - Seed bits 63:32, taken at the next core reset release
   * - ``0x040``
     - R_TUPLES
     - RO
     - 0
     - Counter snapshot
   * - ``0x044``
     - S_TUPLES
     - RO
     - 0
     - Counter snapshot
   * - ``0x048``
     - R_PUNCT
     - RO
     - 0
     - Counter snapshot
   * - ``0x04C``
     - S_PUNCT
     - RO
     - 0
     - Counter snapshot
   * - ``0x050``
     - R_LATE
     - RO
     - 0
     - Counter snapshot
   * - ``0x054``
     - S_LATE
     - RO
     - 0
     - Counter snapshot
   * - ``0x058``
     - PROBES
     - RO
     - 0
     - Counter snapshot
   * - ``0x05C``
     - RECORDS
     - RO
     - 0
     - Counter snapshot
   * - ``0x060``
     - BEATS
     - RO
     - 0
     - Counter snapshot
   * - ``0x064``
     - OVERWRITES
     - RO
     - 0
     - Counter snapshot

The counters themselves are defined in the specification (section Counters
and snapshot). A counter register returns its snapshot value when a snapshot
has completed since the last ``presetn`` and SNAPSHOT_BUSY is 0. Otherwise it
returns 0.

The STATUS bits are level signals:

=================== ==========================================================
Bit                 Reads 1 while
=================== ==========================================================
0 SNAPSHOT_BUSY     a snapshot is requested or its handshake has not yet
                    returned to idle
1 CONFIG_BUSY       a written WINDOW or seed value waits to be sent, a mark
                    for the core's request is pending, or a transfer is in
                    flight (``req`` high, or the core's acknowledge still
                    seen high in ``pclk``)
2 CORE_READY        the core has taken its seed and window since its latest
                    reset (synchronized into ``pclk``)
=================== ==========================================================

After ``presetn`` CONFIG_BUSY reads 1 until the handshake of the transfer
that the release starts has returned to idle. While ``clk`` runs and neither
reset is asserted, CONFIG_BUSY reads 0 no later than 20 ``pclk`` periods after
the last write of WINDOW, SEED_LO or SEED_HI or the release of either reset,
and SNAPSHOT_BUSY no later than 16 ``pclk`` periods after the last request or
the release of either reset. One four-phase cycle takes up to 7 ``pclk``
periods with metastable samples, and a write during a transfer, a second
request or a release of ``presetn`` while the core waits for its
configuration adds one more.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Access
     - ``pslverr``
     - ``prdata``
     - Effect
   * - Read of a mapped readable register
     - 0
     - value
     - none
   * - Write of WINDOW, SEED_LO, SEED_HI or CONTROL
     - 0
     - 0
     - register written
   * - Offset not in the map (``0x00C``, ``0x01C`` to ``0x03C``, ``0x068`` to
       ``0xFFC``)
     - 1
     - 0
     - none
   * - ``apb_paddr[1:0]`` not 0
     - 1
     - 0
     - none
   * - Write of ID, STATUS or a counter
     - 1
     - 0
     - none
   * - Read of CONTROL
     - 1
     - 0
     - none

Typical sequences
-----------------

To change the window, write WINDOW. CONFIG_BUSY reads 0 once the core has the
value and the handshake is idle again. To change the seed, write SEED_LO and
SEED_HI, then pulse ``rst_n`` for at least its minimum length and wait for
CORE_READY = 1. To read the counters,
write 1 to CONTROL, wait for SNAPSHOT_BUSY = 0 and read the ten counter
registers, which then hold values from one cycle.

Scan and test ports
===================

Functional operation needs ``scan_en`` = 0 and ``test_mode`` = 0. With
``test_mode`` = 1 the reset pins act directly on the logic. The chains map to
the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Ports
     - Chain
     - In the RTL
   * - ``scan_in[0]``, ``scan_out[0]``
     - top, ``pclk`` domain
     - ``scan_out[0]`` tied 0
   * - ``scan_in[4:1]``, ``scan_out[4:1]``
     - top, ``clk`` domain
     - ``scan_out[4:1]`` tied 0
   * - ``scan_in[5+4s+k]``, ``scan_out[5+4s+k]``
     - slice s, chain k
     - wired to ``scan_in[k]`` and ``scan_out[k]`` of ``u_slice<s>``

The top's chains, and the chains inside each slice, are stitched after
placement and again by clock leaf once the clock tree is built. Until then the
RTL ties those scan outputs to 0.

Slice ports
===========

All slice pins are on the slice's south edge. Each input enters a flop in the
slice, and each output leaves one.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``probe_valid``
     - in
     - 1
     - High for one cycle per probe
   * - ``probe_stream``
     - in
     - 1
     - 0 for R, 1 for S
   * - ``probe_tuple``
     - in
     - 128
     - The tuple
   * - ``probe_bucket``
     - in
     - 8
     - Its bucket, ``h[9:2]`` of the hash
   * - ``probe_credit``
     - out
     - 1
     - One-cycle pulse per probe issued from the input buffer
   * - ``match_valid``
     - out
     - 1
     - High for one cycle per record
   * - ``match_record``
     - out
     - 192
     - The record, valid with ``match_valid``
   * - ``match_credit``
     - in
     - 1
     - One-cycle pulse per record that has left the merge's input FIFO
   * - ``cfg_window``
     - in
     - 32
     - Window length, a level that changes rarely. A probe uses the value
       that this port has in the cycle in which its ``probe_valid`` is high,
       however long it then waits in the input buffer.
   * - ``event_overwrite``
     - out
     - 1
     - One-cycle pulse per write into a full bucket
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, tied 0 in the RTL

The top sends a probe only against a credit. After reset it holds
``PROBE_CREDITS`` (6) and the slice holds ``MATCH_CREDITS`` (6). The top cannot
have more probes outstanding (sent and not yet credited) than that, and the
slice cannot have more records. ``probe_valid`` may be high in every cycle.

Without contention a probe issues into the table stage in the cycle after
its ``probe_valid``, its ``probe_credit`` pulse comes one cycle later, and its
first record has ``match_valid`` high five cycles after ``probe_valid``. A
probe waits in the input buffer while the match buffer lacks free entries or
the table stage is busy, and a record waits for a record credit. Both only
delay the pulses.

Resets at the ports
===================

The times below count rising edges of the reset's clock, starting with the
first edge after the pin changes. Where two edge numbers are given, the later
one applies when the synchronizer's first sample goes metastable and resolves
to the old value. Where a bound in ``pclk`` periods has two figures, such as
12 (14), the first holds when every synchronizer sample on the path resolves on
its first edge, and the second when any of them resolves one edge later, the
samples of the reset synchronizers included. A bound in ``pclk`` periods with
one figure, here or elsewhere in this document, holds in both cases. All of
them assume the nominal clocks.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - What is seen
   * - ``rst_n`` falls
     - A beat transferred at ``clk`` edge 3 (4) or earlier on an ingest port
       is accepted and then lost in the reset. Both ``s_axis_*_tready`` and
       ``m_axis_res_tvalid`` are low after edge 3 (4), and the logic behind
       them is in reset from edge 4 (5). A result beat not yet taken is
       withdrawn. The slices are in reset from edge 6 (7).
   * - While ``rst_n`` is low
     - No ingest beat is accepted and no result beat is offered. The APB port
       works normally (see Where requests meet).
   * - ``rst_n`` rises
     - The top's logic leaves reset at edge 4 (5) and the slices at edge 6
       (7). ``tready`` stays low until the core has taken its configuration,
       then rises. This happens no later than 12 (13) ``pclk`` periods
       after ``rst_n`` rises, provided ``presetn`` stays high from the fall of
       ``rst_n`` until then. The figures include a WINDOW or seed write made
       around the release, whose unmarked transfer can go ahead of the marked
       one.
       ``m_axis_res_tvalid`` stays low until records of new tuples arrive.
   * - First accepting cycle
     - The first cycle with ``tready`` high. A beat offered from the first
       cycle after the release waits with ``tvalid`` high and is accepted
       then.

STATUS.CORE_READY reads 0 from no later than 5 ``pclk`` periods after
``rst_n`` falls until the core has taken its configuration after the release.
It is synchronized into ``pclk``, so reads in the first periods of a core reset
can still return 1. It reads 1 no later than 3 ``pclk`` periods after
``tready`` has risen.

APB reset alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - What is seen
   * - ``presetn`` falls
     - A transfer whose access phase completes at ``pclk`` edge 3 (4) or
       earlier completes normally. ``apb_pready`` is low after edge 3 (4),
       and the APB logic is in reset from edge 4 (5). A transfer still open
       then waits.
   * - While ``presetn`` is low
     - ``apb_pready`` stays 0. The ingest and result ports keep running.
   * - ``presetn`` rises
     - ``apb_pready`` can rise again from edge 4 (5), and the APB logic leaves
       reset at that edge. A transfer whose setup phase ends at edge 4 (5) or
       later has no wait state. A transfer that began earlier, including one
       left in its access phase when ``presetn`` fell, gets wait states and
       completes at edge 5 (6). A write completed then takes effect. The
       registers read their reset values, counters read 0 and CONFIG_BUSY
       reads 1 until the reset window has been delivered and the handshake
       is idle again.
   * - First accepting cycle
     - A transfer started in the first cycle after the release completes at
       edge 5 (6).

After ``presetn`` alone the core's window returns to ``WINDOW_RESET``
(``0x0000_1000``) when the transfer started by the release lands, no later
than 12 ``pclk`` periods after ``presetn`` rises. The core keeps its seed, so
SEED_LO and SEED_HI may differ from the seed in use until the next core reset.

Both resets
-----------

Each port behaves as its reset alone dictates, whatever the order of the
two edges. The ingest ports open no later than 12 (14) ``pclk`` periods after
the later of the two releases. This holds too when ``presetn`` falls and rises
while the core waits for its configuration after an ``rst_n``. The transfer
that the ``presetn`` release starts is then unmarked, and the ports open with
the marked one after it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - R and S tuples with equal timestamps in one slice
     - R probes first. An equal-key pair at equal timestamps gives one
       record, from the S probe.
   * - Tuples of one stream with equal timestamps
     - They keep their arrival order and none is late. Two R tuples at t with
       the same key both enter the R table, and a later S probe within the
       window matches both.
   * - A punctuation and a tuple at equal timestamps on one stream
     - Neither is late, whichever comes first.
   * - Back-to-back probes to one bucket
     - Each probe sees the bucket state and table writes of all earlier
       probe of its slice, including the one popped in the previous cycle. For
       example, an R tuple at 10 and an S tuple at 11 with the same key,
       popped in consecutive cycles, give one record.
   * - A later probe writing a way that an earlier probe reads
     - The earlier probe reads the value from before the write.
   * - R and S heads of one slice ready in one cycle
     - One pops, chosen by the pick rule, and the other waits.
   * - Records of different probes, in one slice or several
     - Order free. Records of one probe leave the slice in way order. Which
       records share a result beat is free.
   * - Several counter events in one cycle
     - All events count (up to four pops, four overwrites and two records
       per cycle).
   * - APB write while a configuration transfer is in flight
     - The register takes the value at once. The transfer in flight carries
       the older values, and the new ones follow in the next transfer. With
       several writes the last one wins, and values in between may not
       reach the core. CONFIG_BUSY stays 1 until the last write has been
       delivered.
   * - Window write racing probes
     - Probes popped before the write completes use the old window. Probes
       popped 10 ``pclk`` periods or more after it use the new one, if no
       reset intervenes. Between the two each probe uses one of the values,
       and once a probe of a slice has used the new value, all later probes
       of that slice do too.
   * - Seed write
     - Only the register changes. After the next core reset release the core
       takes both halves as they stand when the APB side sees its request.
       Writes completed before ``rst_n`` rises are always included, in either
       order.
   * - APB access during a core reset
     - Works normally with no wait state. Writes of WINDOW and the seed land
       in the registers and reach the core in the transfer that the core
       requests after its release. CORE_READY reads 0 from no later than 5
       ``pclk`` periods after ``rst_n`` falls until the core has taken its
       configuration after the release, and counter registers return the last
       snapshot.
   * - APB access during an APB reset
     - No response until the APB logic is out of reset, as given in Resets at
       the ports.
   * - Snapshot requested during a core reset
     - Completes after the release, with all counters 0.
   * - Snapshot in flight when ``rst_n`` falls
     - Returns either the values captured before the reset or all zeros.
       Which one is free.
   * - Snapshot in flight when ``presetn`` falls
     - Abandoned. Counter registers read 0 until a new snapshot completes.
       SNAPSHOT_BUSY may read 1 after the release while the core finishes the
       old handshake, no later than 16 ``pclk`` periods after the release.
   * - SNAPSHOT written while SNAPSHOT_BUSY is 1
     - One more snapshot runs after the current one. Several such writes give
       one more snapshot.
   * - Counter read while SNAPSHOT_BUSY is 1
     - Returns 0.
