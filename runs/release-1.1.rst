Release 1.1: record and release runs
====================================

All runs below are on the layouts of release 1.1, built by ``make`` in the working
checkout (commit 37dbf78 for the design, rebuilt unchanged since), each into its own
output folder, at ``-j 10`` or ``-j 12``.

Slice
-----

Whole run with ``--record`` (commit 2ac4e82's layout of the slice, the same DEF as now)::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the slice's moved figures into ``runs/signoff.csv``: setup +104.5 ps at SS
(release 1.0: +60.4), hold +10.8 ps at FF (+9.8), die 18,472 um2 (19,312), 49.30 mW
(49.22). Shift mode: setup +6,173.9 ps at SS (+6,225.3), hold +10.8 ps at FF.

The slice's layout was then rebuilt by ``make`` with the same DEF but a new GDS file,
and the top's levels check failed on it ("no run of its own has judged this GDS"). The
slice's release run went next, on that GDS, into ``build/signoff/hje_slice``::

    SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock and the record (against the figures above) among the checks passed, and
IR drop 0.43% on VDD and 0.42% on VSS (limit 2%).

Base top
--------

Whole run with ``--record``, before the slice's release run::

    FAIL  levels       0 of 1 items passed
            fail hje_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hje (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +26.5 ps at SS (release 1.0: +30.5), hold +10.0 ps at FF
(+8.8), shift setup +4,297.6 ps at SS (+4,262.2), DRC, LVS, the goals. Without the slice's
own run the power check counts the slices at nothing, so its power figure (134.5 mW) was
written again by ``--only power,ir --record`` with the slice's release run in place:
331.69 mW (331.19), IR drop 0.74% on VDD and 0.50% on VSS (limit 1%).

Revision
--------

The first whole run with ``--record`` on the revision (channel repeaters BUFx12f, as in
release 1.0) was stopped once IR had failed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0104 % (at most 1), 7.07 mV at eco_result_channel_238_buffer (330.912, 184.41)
            fail drop/VSS: 1.047 % (at most 1), 7.33 mV at eco_result_channel_238_buffer (330.912, 184.14)

Slack, electrical, frozen, LVS and the other checks that had finished passed. The 54 um
column leaves the M7 straps over the row channel 6 um further west than release 1.0's
48 um did, and the drop is highest among the data outputs' channel repeaters. They are
now BUFx6f, whose internal power is lower while the wire they drive stays (commit
856a912).

Whole run with ``--record`` on the revision with BUFx6f channel repeaters (layout of
commit 856a912), with the slice's release run in ``build/signoff/hje_slice``::

    SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +9.6 ps at SS (tready into ``u_counters.beat_q``; release 1.0: +15.4), hold +7.1 ps
at FF (+4.1), shift setup +4,297.6 ps at SS, IR drop 0.84% on VDD and 0.87% on VSS, power
332.41 mW, frozen: 0 changes in ports, logic, clock tree and outline, 849 cells added and
373 moved (1,222, at most 4,150), goals and levels passed.

Release runs of the tops
------------------------

``signoff run --release`` in the working checkout at commit 17b18ab (the layouts of
856a912, the same final DEFs as ``make signoff``'s clean checkout in
``make-signoff.rst``), each into its own output folder at ``-j 12``, with the slice's
release run above in ``build/signoff/hje_slice`` and the lock compared.

Base top, 22 minutes::

    SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock (3 of 3), levels (the slice's GDS judged by its own run) and the record (18 of
18, against the figures above, power 331.69 mW included) passed with every other check;
the figures equal the record run's: setup +26.5 ps at SS, hold +10.0 ps at FF.

Revision, 23 minutes::

    SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock (2 of 2), frozen (4 of 4: ports, logic, clock tree and outline), levels, goals
(3 of 3, 1,222 cells changed against 4,150) and the record (19 of 19) passed with every
other check: setup +9.6 ps at SS, hold +7.1 ps at FF, as in the record run.

Revision with the routed repair aiming at 16 ps
-----------------------------------------------

Release 1.1's aim kept the revision's setup within 5 ps of release 1.0's +15.4 ps, and
the runs above read +9.6 ps. Commit d840449 makes the routed repair aim at 16 ps
(``release-1.1-aims.rst``, R1); the base is unchanged. Whole run with ``--record`` on
that revision, at ``-j 11``::

    SIGNOFF PASS hje_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +18.4 ps at SS (tready into ``u_counters.beat_q``), hold +7.1 ps at FF, IR drop
0.84% on VDD and 0.87% on VSS, power 332.41 mW, frozen: 0 changes, 856 cells added and
373 moved (1,229, at most 4,150), 55 removed, 325 resized, 2,086 nets rerouted. Its own
checks passed: eqcheck EQUIVALENT, check-floorplan-eco, flat timing +17.2 ps setup at
SS and +7.9 ps hold at FF (FLAT PASS), and targets-eco (SLVT 6.0% of the top, M7
reservation 33.36%).

Its release run, in the working checkout at commit 06dc107 with the slice's release run
in ``build/signoff/hje_slice`` and the lock compared, at ``-j 12`` (21 minutes)::

    SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock (2 of 2), frozen (4 of 4), levels, goals (3 of 3, 1,229 cells changed against
4,150) and the record (19 of 19) passed with every other check: setup +18.4 ps at SS,
hold +7.1 ps at FF. This revision, with the base of 856a912, is release 1.1.

Hand-off
--------

``make handoff`` in the working checkout at commit 5f0a845, and again at 06dc107 on the
revision of d840449, built both revisions' views
(GDS, LEF, Liberty at SS, FF and TT each from a session of its own, netlist, SPEF, SDCs
of both modes, pin table) and the slice's, in ``build/handoff/``. The revision's pin
table lists the 434 result pins that moved with their old and new places; on the north
edge they lie at x = 303.95 to 356.18 um.
