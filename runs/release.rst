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

The ECO revision's release run has not been made. With its slack open on the two port
misses in ``signoff/pending`` it cannot pass the release bars, so release 1.0 is not
declared.
