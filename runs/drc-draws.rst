DRC draws beyond the default sample
===================================

Sign-off's drc check on ASAP7 runs the flow's KLayout deck on a sample of 10 um windows:
44 of the slice's 216 and 231 of the top's 1,152 in every run, drawn the same way unless
``--seed`` asks for another draw. The check was run once more on each final layout (the
layouts of commit f899daf, which ``make signoff`` rebuilds unchanged) with each of two
further seeds, each in its own output folder::

    signoff run signoff/hje_slice.toml -j 4 --only drc --seed 11 --out build/drc_seed/hje_slice_11
    signoff run signoff/hje.toml -j 6 --only drc --seed 11 --out build/drc_seed/hje_11

========= ====== =================== ========== ======================= ======
Level     Seed   Windows read        Violations Markers not judged      Time
========= ====== =================== ========== ======================= ======
hje_slice 11     44 of 216           0          23,177 in 10 rules      334 s
hje_slice 12     44 of 216           0          23,545 in 10 rules      about 330 s
hje       11     231 of 1,152        0          174,487 in 14 rules     1,125 s
hje       12     231 of 1,152        0          172,712 in 14 rules     1,137 s
========= ====== =================== ========== ======================= ======

Every run passed its three items (``gds/wires``, ``gds/cells`` and ``deck``: 258 rules).
The markers not judged lie in rules that the kit's stock blocks break too. With the
default draw each level has now been read on three samples; how far the three samples
overlap was not extracted, so the share of windows read at least once is not stated. No
rule failed, so nothing needed a fix.
