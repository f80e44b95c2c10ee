Release 1.1: attempts on the two setup figures under the 5 ps aim
=================================================================

Release 1.1's first sign-off (``release-1.1.rst``, layouts of commit 856a912) left two
figures more than 5 ps under release 1.0's, against the aim that setup at SS and hold at
FF in both modes and at both levels stay within 5 ps of them:

- the slice's shift setup at SS, +6,173.9 ps against +6,225.3 ps (51.4 ps under);
- the revision's setup at SS, +9.6 ps against +15.4 ps (5.8 ps under).

Each attempt below was built in a separate checkout and build folder, so that the
signed-off layouts stayed in the working build. Slack figures are from ``signoff run
--only slack`` on the attempt's layout, each into its own output folder.

R1: the revision's routed repair aims at 16 ps (adopted)
--------------------------------------------------------

Diagnosis. The revision's worst path at sign-off runs from ``m_axis_res_tready`` into
``u_counters.beat_q`` (+9.6 ps). Its routed repair aimed at 10 ps of setup slack, and
the flow's final extraction read +11.2 ps at worst (tready into
``u_counters.records_q[0]``), so sign-off reads tready's paths a little slower than the
flow does. The aim asks for +10.4 ps or more.

Fix. ``eco_setup_margin`` in ``eco/setup.tcl`` from 10 to 16 ps, the same allowance over
the aim as before. Only the revision changes; the base's layouts are untouched.

Figures. The flow's final step read +20.8 ps setup at SS and +7.9 ps hold at FF (before:
+11.2 and +7.9), with 46,384 cells (46,377). Sign-off's slack check on it: setup +18.4 ps
at SS (tready into ``u_counters.beat_q``), hold +7.1 ps at FF. The whole run with
``--record`` and the own checks on it are in ``release-1.1.rst`` and
``eco-revision.rst``.

S1: the slice's outputs repaired tighter (not adopted)
------------------------------------------------------

Diagnosis. In shift mode the slice's setup slack is that of its slowest output: every
output leaves a register, and shift mode gives it 3.5 ns of the 10 ns period. Release
1.1's worst, ``match_record[46]``, leaves its register at 0.532 ns after the clock edge
(release 1.0's worst, ``match_record[36]``, at 0.483 ns). Its register lies 168 um from
its pin (release 1.0's farthest: 153 um), and placement's repair put an inverter pair
(``rebuffer1975``, ``rebuffer1976``) ahead of the output inverter: QN 70 ps, then 49,
55 and 99 ps through the three inverters and 20 ps of wire to the pin. In functional mode
the same path has over 200 ps of slack under its 35% budget, so no repair shortens it.

Fix tried. The clock stage's setup repair took every slice output 220 ps tighter than
its constraint (``set_output_delay`` raised for that repair only, the constraints read
again after it; an ``output_repair_lead`` setting), so that with the 60 ps repair margin
it aims at 280 ps of functional slack, about what release 1.0's slowest output had
(``runs/patches/release-1.1-S1.patch`` holds the change).

Slice. Sign-off's slack check: shift setup at SS +6,243.2 ps (aim +6,220.3, met; the
worst shift path is now an input, ``probe_tuple[56]``), functional setup at SS +89.4 ps,
hold at FF +10.9 ps. Final cells 26,933 (165 more), utilization 52.4% by the
specification's definition.

Top. The slice's new timing views change the top's synthesis (its netlist differs), so
the top was laid out again: flow final setup +46.5 ps at SS and hold +8.8 ps at FF;
sign-off's slack check +46.1 ps setup, +6.3 ps hold, shift setup +4,295.9 ps.

Revision on that top. The ``eco/`` script, unchanged (with R1's 16 ps), ended at -72.3 ps
setup at SS in the flow, on four endpoints::

    u_merge.u_gate_out.u_icg            -72.28
    u_counters.records_q[0]$_SDFF_PP0_  -35.22
    u_ingest_r.write_index$_DFF_P_      -14.63
    u_counters.records_q[1]$_SDFF_PP0_   -7.48

In the new netlist tready reaches the output clock gate's enable along two paths (through
``_41520_`` and ``_41522_``, and directly into the AO32 ahead of the enable). The script
copies only the shortest path's gates beside the clock gate, so the other path still ran
through the original gates behind the foot repeater and a side buffer.

S1b. The script was changed to copy every gate on any path of at most three gates from
tready to each clock-gate enable (three gates for the output gate, two for the skid gate).
After the routed repair the flow read +5.1 ps setup at SS and +5.2 ps hold at FF, but
detailed routing left 23 violations in the column (7 shorts on M7 and 5 on M6, 7 V6 cut
spacing, 4 M7 spacing) at x = 333.6 to 334.7 um, where tready's lane blockages take the
tracks that the data outputs' channel wires wanted, and the final step's extraction
stopped on 7 nets touching another net's metal.

S1c. The lane log shows why: between the rounds that route foreign wires out of the
lanes, the router moved riser 1's own wire from x = 333.648 to 334.288 um, and the first
lane's blockages stayed, over the wire's new place. The script was changed so that a
lane whose own wire has moved gives its blockages back before the new lane is made
(``lane at x 334.288 um given back`` in the log; the release's revision never moved a
lane wire, so there it changes nothing). Detailed routing then ended with 0 violations
and the final extraction passed, but the flow read +5.2 ps setup at SS on the output
clock gate's enable (tready through the three copied gates; the records counters +21.5
ps) and +5.3 ps hold at FF, with SLVT at 8.6% of the top. That is under release 1.0's
+15.4 ps by more than 5 ps, so S1 would trade the slice's miss for the revision's, and
it was not signed off.

Outcome. Release 1.1 keeps the layouts of 856a912 for the slice and the top, with R1 for
the revision. The slice's shift setup stays a listed miss at +6,173.9 ps. What limits it
is not the slice: S1 meets it there, but a slice with new timing views gives a new top
netlist, on which the revision's path from tready to the merge's output clock gate (whose
clock arrives about 160 ps before the reference) came to +5.2 ps at best. Further work
needs that path shortened on the new base, and then the whole sign-off of all three
levels again; none was done. The patch (``runs/patches/release-1.1-S1.patch``) holds
S1 to S1c.
