Release runs
============

``signoff run --release`` applies the release bars, under which nothing may stay open. It
was run on both levels of the base revision, in the working checkout at commit c8a2eaf
(the base of bcfc118, rebuilt unchanged), each in its own output folder
(``build/signoff_release/``) at ``-j 8``::

    SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in both, as did the record check against ``runs/signoff.csv``
(17 and 18 figures). The slice run took about 10 minutes and the top's 25. DRC read the
default sample (44 of 216 and 231 of 1,152 windows), as in every run.

The base's release runs were not repeated on the later commits: its layouts, sign-off
configurations and pending rows are unchanged since c8a2eaf, and ``make signoff`` on
a5ecd09 rebuilt both levels byte for byte with SIGNOFF PASS.

The ECO revision's release run was made in the working checkout at commit 55e752d, on
run 17 as ``make signoff`` on a5ecd09 rebuilds it (the same final DEF), in
``build/signoff_release/hje_eco`` at ``-j 8``, in 28 minutes::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00744 ns (at least 0), m_axis_res_tready to u_merge.u_gate_out.u_icg/ENA; 4 of 26382 endpoints miss, by 0.02521 ns in all
    SIGNOFF FAIL hje_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

Under the release bars the pending row no longer stands, so the tready miss fails the run.
Every other check passed, the lock and the record check (against run 17's figures) among
them. Release 1.0 therefore holds the base revision signed off and the ECO revision from
its best routed database, not signed off, as the README states.

Release runs at commit 5edf365: the revision's run 22
-----------------------------------------------------

In the working checkout at commit 5edf365, on the layouts that ``make signoff`` on db6d0cd
rebuilt byte for byte, the slice's release run went first, into ``build/signoff/hje_slice``,
so that the revision's levels check had the slice's own run to read, and then the
revision's, into ``build/signoff_release/hje_eco``, both at ``-j 8``::

    SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_eco: 31 passed; not applicable: antenna, rebuilt, faults

The revision's run took 25 minutes. Its lock check passed (its limits are its own, beside
the locked ones of the base top), its record check passed against run 22's figures (19 of
19), levels, frozen and goals passed (1,199 cells added or moved against 4,868), and
slack passed with setup +15.4 ps at SS and hold +4.1 ps at FF. The base top's release run
was not repeated: its layout, configuration and recorded figures are the same as at
c8a2eaf, where it gave SIGNOFF PASS.
