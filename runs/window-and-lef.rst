Window write against waiting probes, and the tops' LEF on M7
============================================================

Two faults of release 1.3, mended in release 1.4. The runs below were made at 4 threads
in the working checkout and judged by the bench, the flow's own reports, the project's
own checks and, at the end, sign-off (``release-1.4.rst``).

Window write against waiting probes
-----------------------------------

The interface promises that probes popped before a WINDOW write completes use the old
window. Release 1.3's slice registered ``cfg_window`` every cycle and applied the
registered value in the read stage to whichever probe stood there, so a probe took the
window in force when it issued into the table stage. Behind a stalled result port a
popped probe waits in the input buffer until the match buffer has room, and a write in
that time reached it. The lock's bench gained a phase at the end of its ``window`` run
that stalls the port behind one slice, takes a PROBES snapshot, writes WINDOW = 0, takes a
second snapshot 10 ``pclk`` periods after CONFIG_BUSY falls and then releases the port.
On release 1.3's RTL it failed at ``hje``::

    fail run/test=window: BENCH FAIL: 19 errors in test window, after: ERROR: 19954.1 ns,
    cycle 23954: window against waiting probes: 27 of 45 records after 20000 cycles

Each probe now takes ``cfg_window`` into its shift-buffer entry with the rest of the
probe, in the cycle in which ``probe_valid`` is high, and carries it to the read stage
(``rtl/hje_slice.sv``). The phase passes at all four levels::

    3385.7 ns: window write against 18 popped probes, 45 records

Two other forms kept the window in a ring of six entries beside the buffer, written at
the push and read at the head, which spares the entries' multiplexers. The first took
the window into a register of the input stage, the second straight from ``cfg_window`` in
the cycle the probe stands in the input register. Both passed the bench at all four
levels, but each gave the slice another derived outline, and the revision did not close
on either base: on the first its final report read -87.2 ps, on the second its pin step
left two result routes shorted up the column after 26 rounds of the router. They were
dropped, and the window went back into the entries.

==========================  ===========  ==================  ==============================
RTL form                    Slice cells  Slice outline (um)  Outcome
                            (synthesis)
==========================  ===========  ==================  ==============================
release 1.3                 21,282       174.53 x 105.84     bench fails (27 of 45 records)
window in each entry        21,918       177.12 x 105.84     bench passes, revision closes
ring, from a register       21,454       173.23 x 108.00     bench passes, revision -87.2 ps
ring, from ``cfg_window``   21,580       169.34 x 110.16     bench passes, revision's pin
                                                             route ends with 2 shorts
==========================  ===========  ==================  ==============================

The derivative's outline
------------------------

The carried window adds 224 flops to a slice (8,034 at three ways, 8,808 at four). At
four ways the slice outline derived for 52% is 193.97 x 116.64 um (22,624 um2, 51.9% at
the final stage) and the engine 396.43 x 320.76 um (127,160 um2). The locked die-area
goals (22,410 and 126,430 um2) are release 1.2's outlines. A trial that held the
outline search to those goals took release 1.3's slice outline, 195.70 x 114.48 um,
where the final slice read 53.1% with the window in each entry, 53.3% and 53.5% with the
ring in its two forms, outside the floorplan check's 51 to 53%. The search was left as
it was, and both goals are listed in ``signoff/pending``.

The tops' LEF on M7
-------------------

The abstract step wrote every top's LEF with its layers covered whole. Each top has M7
shapes everywhere, so the LEF obstructed all of M7, the reserved stripes too, and in the
revision the north result pins lay under that obstruction. Written without the cover, the
floorplan's stripe blockages, which stay in the database, came out as obstructions exactly
over the chip's tracks. The step now rewrites the covered LEF's M7 statement
(``scripts/abstract_m7.py``): one band for each gap between stripes, from the first kept track's
wire to the last one's, with ``DESIGNRULEWIDTH 0.032`` so that the chip's wire on a
stripe's outer track keeps the normal spacing, and every M7 pin cut clear by its own
spacing. ``make handoff`` checks each written LEF against the DEF
(``scripts/check_lef_m7.py``)::

    release 1.3's form, covered         M7 OBS over a reserved stripe: 119, over a pin: 121,
                                        too near a reserved track: 1,890    FAIL
    written without the cover           over a stripe: 8,414, over a pin: 7,780    FAIL
    hje (1.4)                           1,890 of 5,666 tracks free, 477 rectangles    PASS
    hje_eco (1.4)                       1,890 of 5,666 tracks free, 587 rectangles,
                                        555 pin shapes clear                          PASS
    hje_4way (1.4)                      2,066 of 6,194 tracks free, 523 rectangles    PASS

The nearest obstruction to a reserved track stands 0.032 um off, as it must, and the
nearest pin 0.160 um (``hje``) and 0.096 um (``hje_eco``'s result pins).

The revision on the new base
----------------------------

The revision's scripts ran unchanged on the new base first and missed: the routed
repair stopped after two rounds, with ``m_axis_res_tready`` into
``u_counters.records_q`` at -5.6 ps in the final report and the tkeep outputs at
-4.1 ps in flat timing. The repair's worst endpoints were those outputs, held 40 ps
tighter for flat timing, and it could not gain on them: on the new base
``out_second``'s shared net also carried three base gates (18.3 fF), so the feed buffer
of the tkeep group hung on a slow net behind the register's QN (88.6 ps).

========================================================  ==========  =========  ==========
Revision trial on the new base                            Final WNS   Flat WNS   Routing
========================================================  ==========  =========  ==========
E1, scripts of release 1.3                                -5.6 ps     -4.1 ps    clean
E2, E1 with more area allowed to the routed repair        -5.6 ps     --         clean
E3, shared nets' other loads behind a buffer              --          --         28 left
E4, E3 and the router once more after the repair          +12.1 ps    +17.4 ps   clean
========================================================  ==========  =========  ==========

E2 changed nothing and was dropped. In E3 the repair reached -3.1 ps in its own view,
but its last incremental route left 28 violations on M6, V6 and M7 in the column. E4 is
the revision of release 1.4 (``eco/repair.tcl``), with hold at +6.2 ps.
