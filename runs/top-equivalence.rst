Top equivalence
===============

The top's sign-off note read "not a full proof: 1 of 40067 compare points rest on 20000
random cycles (u_pick0.probe_bucket[1])". That point is a bit of the bucket hash that a
pick computes from the popped tuple: the parity of the 64-bit key ANDed with a rotated and
XORed seed, registered in ``probe_bucket``. Sign-off's rtl check leaves the part of the
miter it could not settle in ``rtl/abc.aig`` (1,292 AND nodes, 26 levels deep) and calls
its SAT step with a limit of 3,000 conflicts. Run by hand on that file, the same steps
decide the point with a higher limit::

    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 6000;  &ps   ->  and = 579 (open)
    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 12000; &ps   ->  and = 0   (proved)

The point is therefore equal, and open only because two differently built 64-input parity
trees need between 6,000 and 12,000 conflicts, beyond that check's budget. Nothing in the
design or in synthesis is wrong, and the check itself passes (its random runs found no
difference), so no row is pending for it.

The proof now comes from eqcheck, in ``make equiv-top`` and in ``make signoff``. It reads
the top's final netlist with the scan outputs taken off, ``scan_en`` held at 0, fill and
taps ignored, and each slice and register file as a box compared at its pins, against a
reference written from the RTL with ``hje_slice`` as a box. On the base's final netlist
(commit f899daf's layout) it took 8 s and decided every point::

    compare points 3659 (469 outputs, 174 register inputs, 3016 box pins), open 0, broken 0
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same proof on a copy of the netlist with one XOR2 made an XNOR2 ended NOT-EQUIVALENT
(exit 1) after two minutes. The revision's final netlist is proved the same way
(``make equiv-eco``), EQUIVALENT with 20 boxes. The slice is proved at its own level in CI
(placed netlist against the RTL) and by sign-off's equiv and rtl checks.
