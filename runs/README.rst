Runs
====

One row a run of the physical flow or of sign-off that decided something. Setup figures are
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, both at 833 ps with
25 ps setup and 8 ps hold uncertainty and 5% derates; before the clock tree they use ideal
clocks. Area is the die's. Each run has its record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 9 9 9 9 8 10

   * - Run (record)
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial placement at four ways (``trial-placement-4-ways.rst``)
     - hje_slice
     - placement, repair
     - +57.5
     - 0
     - -9.3
     - not routed
     - not run
     - 22,870
   * - Trial placement at four ways
     - hje
     - placement, repair
     - +42.4
     - 0
     - -12.8
     - not routed
     - not run
     - 121,247
   * - Trial placement at three ways (``trial-placement-3-ways.rst``)
     - hje_slice
     - placement, repair
     - +44.7
     - 0
     - -0.1
     - not routed
     - not run
     - 19,312
   * - Trial placement at three ways
     - hje
     - placement, repair
     - +45.7
     - 0
     - -12.8
     - not routed
     - not run
     - 110,108
   * - Slice to GDS, first fit (``slice-signoff.rst``)
     - hje_slice
     - GDS, whole sign-off
     - +45.8
     - 0
     - +10.0
     - 0
     - 0
     - 18,892
   * - Slice to GDS, core for 20% growth (``slice-signoff.rst``)
     - hje_slice
     - GDS, SIGNOFF PASS
     - +60.4
     - 0
     - +9.8
     - 0
     - 0
     - 19,312
   * - Top to global route (``top-route.rst``)
     - hje
     - global route, stopped
     - -137.4
     - -5,554
     - -102.2
     - 6,132
     - not run
     - 110,108
   * - Top routed, run 6 (``top-route.rst``)
     - hje
     - GDS, five sign-off checks
     - +38.7
     - 0
     - +5.0
     - 23
     - 0
     - 110,108
   * - Top whole sign-off on commit 6e820c2 (``hje_signoff_excerpt.txt``)
     - hje
     - GDS, sign-off stopped at 40 minutes
     - +38.7
     - 0
     - +5.0
     - 23
     - not reached
     - 110,108
   * - Top grid, run 7 (``top-grid.rst``)
     - hje
     - GDS, ir, slack and routing
     - +32.4
     - 0
     - +4.1
     - 13
     - 0
     - 110,108
   * - Top grid, run 8 (``top-grid.rst``)
     - hje
     - GDS, ir
     - +39.1
     - 0
     - +5.7
     - 11
     - 0
     - 110,108
   * - Top whole sign-off on run 8 (``top-signoff.rst``)
     - hje
     - GDS, whole sign-off
     - +40.6
     - 0
     - +4.1
     - 11
     - 0
     - 110,108
   * - Top port hold ECO, run 9, whole sign-off (``top-signoff.rst``)
     - hje
     - GDS, SIGNOFF PASS
     - +40.4
     - 0
     - +7.5
     - 11
     - 0
     - 110,108
   * - Top, east-edge M7 stripe, run 10, whole sign-off (``top-signoff.rst``)
     - hje
     - GDS, SIGNOFF PASS
     - +30.5
     - 0
     - +8.8
     - 17
     - 0
     - 110,108
   * - make signoff from a clean checkout of 6c2bb6e (``make-signoff.rst``)
     - both
     - GDS, SIGNOFF PASS at both levels, own checks pass
     - +30.5
     - 0
     - +8.8
     - 17
     - 0
     - 110,108
   * - make signoff in a fresh checkout of f899daf (``make-signoff.rst``)
     - both
     - GDS, SIGNOFF PASS at both levels, own checks pass
     - +30.5
     - 0
     - +8.8
     - 17
     - 0
     - 110,108
   * - Overflow trials 11 to 15 on the top (``top-route.rst``)
     - hje
     - global route, not adopted
     - -19.6 to +9.5
     - -19.6 to 0
     - +6.3 to +8.8
     - 12 to 19
     - not run
     - 110,108
   * - Overflow try 16, prefetch fences (``top-route.rst``)
     - hje
     - global route, not adopted
     - +2.8
     - 0
     - +0.6
     - 4
     - not run
     - 110,108
   * - DRC at seeds 11 and 12 on the final layouts (``drc-draws.rst``)
     - both
     - drc check only
     - --
     - --
     - --
     - --
     - 0
     - 19,312 / 110,108
   * - ECO revision run 1, pins moved, no buffer (``eco-revision.rst``)
     - hje_eco
     - routed, extracted
     - -392.6
     - -99,707
     - +9.2
     - 4,723 before the strap cut, then 2 edges
     - 1,461, then 0
     - 110,108
   * - ECO revision run 3, one driver a pin (``eco-revision.rst``)
     - hje_eco
     - routed, extracted
     - -177.9
     - -7,536
     - +9.2
     - 1 edge
     - 0
     - 110,108
   * - ECO revision run 6, band buffer, channel repeater, cells off the east edge
       (``eco-revision.rst``)
     - hje_eco
     - GDS, partial sign-off (slack fails)
     - -88.3 (sign-off), -71.9 (flow)
     - -1,606
     - +3.8
     - 0 edges after repair
     - 0
     - 110,108
   * - Top final netlist proved equal to the RTL (``top-equivalence.rst``)
     - hje
     - equivalence, every point decided
     - --
     - --
     - --
     - --
     - --
     - 110,108
   * - make signoff from a clean checkout of bcfc118, base frozen (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at both levels, own checks pass; hje_eco FAIL (grid, IR, record)
     - +30.5 (base), -88.3 (revision)
     - 0 (base)
     - +8.8
     - 17
     - 0
     - 110,108
   * - ECO revision run 8, whole sign-off with --record (``eco-revision.rst``)
     - hje_eco
     - GDS, SIGNOFF OPEN (slack pending)
     - -103.1
     - -614
     - +4.0
     - 0 edges after repair
     - 0
     - 110,108
   * - Release runs of both base levels (``release.rst``)
     - hje_slice, hje
     - SIGNOFF PASS with --release
     - +60.4 / +30.5
     - 0
     - +9.8 / +8.8
     - 17 (top)
     - 0
     - 19,312 / 110,108
   * - make signoff from a clean checkout of 9325649 (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at both levels, own checks pass; hje_eco OPEN (run 8 rebuilt
       byte for byte), flat-timing-eco fails
     - +30.5 (base), -103.1 (revision)
     - 0 (base)
     - +8.8
     - 17
     - 0
     - 110,108
   * - ECO run 12, sign-off of slack, frozen and electrical (``eco-revision.rst``)
     - hje_eco
     - GDS; slack open, frozen and electrical pass
     - -27.0
     - -85
     - +4.1
     - 0 edges after repair
     - not run
     - 110,108
   * - ECO run 14, whole sign-off (``eco-revision.rst``)
     - hje_eco
     - GDS; SIGNOFF FAIL on two stale pending rows and the record
     - -20.3
     - -51
     - +3.9
     - 0 edges after repair
     - 0
     - 110,108
   * - ECO run 17, whole sign-off with --record (``eco-revision.rst``)
     - hje_eco
     - GDS; SIGNOFF OPEN (tready slack pending)
     - -7.4
     - -25
     - +3.6
     - 0 edges after repair
     - 0
     - 110,108
   * - ECO run 18, sign-off of slack (``eco-revision.rst``), not kept
     - hje_eco
     - GDS; slack open
     - -9.6
     - -35
     - +4.2
     - 0 edges after repair
     - not run
     - 110,108
   * - make signoff from a clean checkout of a5ecd09 (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at both levels, own checks pass; hje_eco OPEN (run 17 rebuilt
       byte for byte), flat-timing-eco fails
     - +30.5 (base), -7.4 (revision)
     - 0 (base), -25 (revision)
     - +8.8 (base), +3.6 (revision)
     - 17 (base)
     - 0
     - 110,108
   * - Release run of the revision (``release.rst``)
     - hje_eco
     - SIGNOFF FAIL with --release (slack, tready)
     - -7.4
     - -25
     - +3.6
     - 0 edges after repair
     - 0
     - 110,108
   * - ECO run 19, tready's lane, trial sign-off of slack, frozen, electrical and routing
       (``eco-revision.rst``)
     - hje_eco
     - GDS; slack passes, flat timing -17.9 ps
     - +13.4
     - 0
     - +4.2
     - 0 edges after repair
     - not run
     - 110,108
   * - ECO run 20, SLVT buffers and copies, trial sign-off of slack (``eco-revision.rst``)
     - hje_eco
     - GDS; slack passes, flat timing -4.9 ps
     - +17.5
     - 0
     - +3.6
     - 0 edges after repair
     - not run
     - 110,108
   * - ECO run 21, inverters beside their registers, whole sign-off with --record
       (``eco-revision.rst``)
     - hje_eco
     - GDS; SIGNOFF FAIL on IR drop (1.12% / 1.15%) and levels
     - +16.5
     - 0
     - +4.2
     - 0 edges after repair
     - 0
     - 110,108
   * - ECO run 22, LVT data repeaters in the channel, risers' lanes, whole sign-off with
       --record (``eco-revision.rst``)
     - hje_eco
     - GDS; 29 checks pass, levels fails (no slice run in that build folder)
     - +15.4
     - 0
     - +4.1
     - 0 edges after repair
     - 0
     - 110,108
   * - make signoff from a clean checkout of db6d0cd (``make-signoff.rst``)
     - all three
     - GDS; hje_slice PASS, both tops fail only the record's power figure (recorded from
       runs without the slice's run), own checks pass, flat-timing-eco passes
     - +30.5 (base), +15.4 (revision)
     - 0
     - +8.8 (base), +4.1 (revision)
     - 17 (base)
     - 0
     - 110,108
   * - Release runs of the slice and the revision at 5edf365 (``release.rst``)
     - hje_slice, hje_eco
     - SIGNOFF PASS with --release (29 and 31 checks)
     - +60.4 (slice), +15.4 (revision)
     - 0
     - +9.8 (slice), +4.1 (revision)
     - 0 edges after repair (revision)
     - 0
     - 19,312 (slice), 110,108
   * - make signoff from a clean checkout of 3e80578 (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at all three levels, every own check passes
     - +30.5 (base), +15.4 (revision)
     - 0
     - +8.8 (base), +4.1 (revision)
     - 17 (base)
     - 0
     - 110,108
   * - Release 1.1 trials and builds T1 to L, scan chains by clock leaf, new outline
       (``scan-hold.rst``)
     - all three
     - final stage of each; flow figures
     - see record
     - 0
     - see record
     - 6 (base, build L)
     - 0 router violations (L)
     - 18,472 (slice), 106,649
   * - Release 1.1 slice, whole sign-off with --record, then --release
       (``release-1.1.rst``)
     - hje_slice
     - GDS; SIGNOFF PASS (28), then SIGNOFF PASS with --release (29)
     - +104.5
     - 0
     - +10.8
     - 0
     - 0
     - 18,472
   * - Release 1.1 base top, whole sign-off with --record (``release-1.1.rst``)
     - hje
     - GDS; 28 pass, levels fails (the slice's GDS rewritten since its run); power
       written again with the slice's run present
     - +26.5
     - 0
     - +10.0
     - 6
     - 0
     - 106,649
   * - Release 1.1 revision, whole sign-off with --record, channel repeaters BUFx12f
       (``release-1.1.rst``)
     - hje_eco
     - GDS; stopped after IR failed (1.01% VDD, 1.05% VSS); slack, electrical, frozen,
       LVS passed
     - --
     - 0
     - --
     - 0 edges after repair
     - not reached
     - 106,649
   * - Release 1.1 revision, whole sign-off with --record, channel repeaters BUFx6f
       (``release-1.1.rst``, ``eco-revision.rst``)
     - hje_eco
     - GDS; SIGNOFF PASS (30)
     - +9.6
     - 0
     - +7.1
     - 0 edges after repair
     - 0
     - 106,649
   * - make signoff from a clean checkout of 58f6872, release 1.1 (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at all three levels, every own check passes
     - +104.5 (slice), +26.5 (base), +9.6 (revision)
     - 0
     - +10.8 (slice), +10.0 (base), +7.1 (revision)
     - 6 (base)
     - 0
     - 18,472 (slice), 106,649
   * - Release 1.1 base top and revision, signoff run --release (``release-1.1.rst``)
     - hje, hje_eco
     - GDS; SIGNOFF PASS with --release (30 and 31 checks)
     - +26.5 (base), +9.6 (revision)
     - 0
     - +10.0 (base), +7.1 (revision)
     - 6 (base)
     - 0
     - 106,649
   * - Release 1.1 R1: the revision's routed repair aims at 16 ps, slack check, then whole
       sign-off with --record (``release-1.1-aims.rst``, ``eco-revision.rst``)
     - hje_eco
     - GDS; SIGNOFF PASS (30)
     - +18.4
     - 0
     - +7.1
     - 0 edges after repair
     - 0
     - 106,649
   * - Release 1.1 S1: slice outputs repaired 220 ps tighter at the clock stage; slack checks
       of the slice and the top (``release-1.1-aims.rst``)
     - hje_slice, hje
     - final stage; slack only
     - +89.4 (slice), +46.1 (top); slice shift +6,243.2
     - 0
     - +10.9 (slice), +6.3 (top)
     - not read
     - not run
     - 18,472 (slice), 106,649
   * - Release 1.1 S1 and S1b: the revision on S1's top, then with the whole cone to the
       clock gates copied (``release-1.1-aims.rst``)
     - hje_eco
     - final step (S1); routed repair (S1b), final extraction stopped on 7 shorts
     - -72.3 (S1), +5.1 (S1b), flow figures
     - --
     - +5.4 (S1), +5.2 (S1b)
     - --
     - 23 router violations (S1b)
     - 106,649
   * - make signoff from a clean checkout of d10713c, release 1.1 with the revision at the
       16 ps aim (``make-signoff.rst``)
     - all three
     - GDS; SIGNOFF PASS at all three levels, every own check passes
     - +104.5 (slice), +26.5 (base), +18.4 (revision)
     - 0
     - +10.8 (slice), +10.0 (base), +7.1 (revision)
     - 6 (base)
     - 0
     - 18,472 (slice), 106,649
   * - Release 1.1 revision at the 16 ps aim, signoff run --release (``release-1.1.rst``)
     - hje_eco
     - GDS; SIGNOFF PASS with --release (31 checks)
     - +18.4
     - 0
     - +7.1
     - 0 edges after repair
     - 0
     - 106,649
   * - Release 1.1 S1c: S1b with a moved lane's blockages given back (``release-1.1-aims.rst``)
     - hje_eco
     - final step; flow figures
     - +5.2
     - 0
     - +5.3
     - --
     - 0 router violations
     - 106,649
   * - Four-way derivative, first slice outline at 11.4% growth (``derivative-4way.rst``)
     - hje_4way_slice
     - final stage, flow figures
     - +92.4
     - 0
     - +8.1
     - 44 edges, all with free tracks
     - 0 router violations
     - 22,206
   * - Four-way derivative, slice at 13.9% growth (``derivative-4way.rst``,
       ``release-1.2.rst``)
     - hje_4way_slice
     - GDS; SIGNOFF PASS with --record (27 checks) and with --release (28)
     - +99.8
     - 0
     - +11.0
     - 52 edges, all with free tracks
     - 0
     - 22,403
   * - Four-way derivative, top with the band at 60.48 um (``derivative-4way.rst``)
     - hje_4way
     - global route
     - +15.0
     - 0
     - +4.1
     - 54 edges
     - not routed
     - 123,829
   * - Four-way derivative, top with the band at 66.96 um (``derivative-4way.rst``,
       ``release-1.2.rst``)
     - hje_4way
     - GDS; SIGNOFF PASS with --record (29 checks); release run in the record
     - +45.7
     - 0
     - +8.0
     - 8 edges, one short of tracks
     - 0
     - 126,418
   * - Release 1.2 runs of the engine and revision, signoff run --release on release 1.1's
       layouts (``release-1.2.rst``)
     - all three
     - SIGNOFF PASS: hje_slice 29, hje 30, hje_eco 31 checks
     - +104.5 (slice), +26.5 (base), +18.4 (revision)
     - 0
     - +10.8 (slice), +10.0 (base), +7.1 (revision)
     - 6 (base)
     - 0
     - 18,472 (slice), 106,649
   * - make signoff from a clean checkout of e979b1c, release 1.2 (``make-signoff.rst``)
     - all five
     - GDS; SIGNOFF PASS at all five levels, every own check passes
     - +104.5 (slice), +26.5 (base), +18.4 (revision), +99.8 (4-way slice), +45.7 (4-way top)
     - 0
     - +10.8, +10.0, +7.1, +11.0, +8.0
     - 6 (base), 52 and 8 (derivative), closed by detailed routing
     - 0
     - 18,472 and 106,649; 22,403 and 126,418
   * - Engine-wide drop of release 1.2's three tops (``engine-drop.rst``)
     - hje, hje_eco, hje_4way
     - final (analysis only)
     - --
     - --
     - --
     - --
     - --
     - drop 27.2 / 27.6 mV (hje, hje_eco), 30.8 / 32.0 mV (hje_4way), over 21 mV
   * - Column pair drawn into release 1.2's top at three places (``column-straps.rst``)
     - hje, hje_4way
     - final (analysis only)
     - --
     - --
     - --
     - --
     - --
     - worst rail, hje: 8.6 / 4.6 / 5.2 mV at 330.3 / 336.4 / 342.6 um; hje_4way: 6.6 / 6.9 / 7.9 mV at 373.3 / 379.4 / 385.6 um
   * - Column pair in the grid from the start, trial A (``column-straps.rst``)
     - hje
     - final; base netlist changed (2 cells resized by the routed repair)
     - --
     - --
     - --
     - --
     - 0
     - 106,649
   * - Column pair as metal only after the repair, trial B (``column-straps.rst``)
     - hje, hje_4way
     - final; netlist, placement and wiring equal to release 1.2's
     - +31.4 (hje), +38.7 (hje_4way), flow's own
     - 0
     - +10.3, +9.8
     - as release 1.2
     - 0
     - 106,649; 126,418
   * - Revision on the new base, pins spread over 495 tracks, E1 (``column-straps.rst``)
     - hje_eco
     - final
     - -14.2 (flow's own)
     - -31.9
     - +7.9
     - --
     - 0
     - 106,649
   * - Revision, pins kept and pushed off the pair, E2 (``column-straps.rst``)
     - hje_eco
     - pins step; extraction refused the shorts
     - --
     - --
     - --
     - --
     - 5 shorts on M7
     - 106,649
   * - Revision, E1 with a buffer for each fanned group's foot wire, E3 (``column-straps.rst``)
     - hje_eco
     - final
     - +17.9 (flow's own)
     - 0
     - +7.7
     - --
     - 0
     - 106,649
   * - Revision, E3 with the tracks between the pair's straps empty, E4 (``column-straps.rst``)
     - hje_eco
     - final
     - +27.8 (flow's own)
     - 0
     - +7.9
     - --
     - 0
     - 106,649
   * - Release 1.3 record runs (``column-straps.rst``, ``release-1.3.rst``)
     - all five
     - GDS; SIGNOFF PASS: hje_slice 29, hje 29, hje_eco 30, hje_4way_slice 29, hje_4way 29
       checks (tops with --record)
     - +104.5 (slice), +26.5 (base), +26.1 (revision), +99.8 (4-way slice), +45.7 (4-way top)
     - 0
     - +10.8, +10.0, +7.3, +11.0, +8.0
     - as release 1.2
     - 0
     - 18,472 and 106,649; 22,403 and 126,418
   * - make signoff --release from a clean checkout of 07e8b34, release 1.3 (``make-signoff.rst``,
       ``release-1.3.rst``)
     - all five
     - GDS; SIGNOFF PASS with --release at all five levels (29, 30, 31, 29, 30 checks), every
       own check passes
     - +104.5 (slice), +26.5 (base), +26.1 (revision), +99.8 (4-way slice), +45.7 (4-way top)
     - 0
     - +10.8, +10.0, +7.3, +11.0, +8.0
     - 6 (base), 52 and 8 (derivative), closed by detailed routing
     - 0
     - 18,472 and 106,649; 22,403 and 126,418
   * - Release 1.4 trial, window ring taken from a register (``window-and-lef.rst``)
     - hje_slice, hje, hje_eco
     - final; revision final
     - +111.0 (slice), +31.9 (top), -87.2 (revision), flow's own
     - 0; revision not read
     - +10.0, +10.8, +1.6
     - not read
     - 0
     - 18,709 and 108,020
   * - Release 1.4 trial, window ring taken from ``cfg_window``
     - all but the revision
     - final; revision's pin step ends with 3 violations (2 shorts)
     - +91.3 (slice), +28.9 (top), +77.6 (4-way slice), +43.5 (4-way top), flow's own
     - 0
     - +9.0, +8.4, +9.2, +11.0
     - not read
     - 0; revision 3
     - 18,655 and 107,643; 22,624 and 127,160
   * - Release 1.4 trial, derivative held to its die-area goals (window in each entry)
     - hje_4way_slice, hje_4way
     - final
     - +86.4 (slice), +34.2 (top), flow's own
     - 0
     - +10.9, +9.9
     - not read
     - 0
     - 22,403 (53.1% utilization) and 126,419
   * - Release 1.4 layouts, window in each entry (``window-and-lef.rst``)
     - all five
     - final
     - +98.3 (slice), +39.8 (base), +91.7 (4-way slice), +23.5 (4-way top), flow's own
     - 0
     - +10.0, +10.3, +8.1, +9.1
     - 6, 18, 22 and 13 edges at the last global route, closed by detailed routing
     - 0
     - 18,746 and 108,487; 22,624 and 127,160
   * - Revision E1 on release 1.4's base, release 1.3's scripts (``window-and-lef.rst``)
     - hje_eco
     - final
     - -5.6 (flow's own); flat -4.1
     - -10.9
     - +6.2
     - --
     - 0
     - 108,487
   * - Revision E2, E1 with more area allowed to the routed repair
     - hje_eco
     - final
     - -5.6 (flow's own)
     - -10.9
     - +6.2
     - --
     - 0
     - 108,487
   * - Revision E3, the fanned groups' shared nets with their other loads behind a buffer
     - hje_eco
     - repair; final extraction stops on 11 shorts
     - -3.1 (the repair's own view)
     - -18.6
     - +6.3
     - --
     - 28
     - 108,487
   * - Revision E4, E3 with the router once more after the repair (release 1.4)
     - hje_eco
     - final
     - +12.1 (flow's own); flat +17.4
     - 0
     - +6.2
     - --
     - 0
     - 108,487
   * - Release 1.4 record runs (``release-1.4.rst``)
     - all five
     - GDS; SIGNOFF PASS: hje_slice 28, hje 29, hje_eco 30 checks; OPEN: hje_4way_slice and
       hje_4way on the die-area goals in ``signoff/pending`` (all with --record)
     - +105.2 (slice), +47.7 (base), +11.4 (revision), +101.8 (4-way slice), +16.4 (4-way top)
     - 0
     - +9.4, +9.5, +5.7, +9.8, +8.9
     - 6, 18, 22 and 13 edges, closed by detailed routing
     - 0
     - 18,746 and 108,487; 22,624 and 127,160
   * - make signoff --release from a clean checkout of 54fff8e, release 1.4 (``make-signoff.rst``,
       ``release-1.4.rst``)
     - all five
     - GDS; SIGNOFF PASS with --release for hje_slice 29, hje 30, hje_eco 31 checks; FAIL for
       hje_4way_slice and hje_4way on the pending die-area goals; every own check passes
     - +105.2 (slice), +47.7 (base), +11.4 (revision), +101.8 (4-way slice), +16.4 (4-way top)
     - 0
     - +9.4, +9.5, +5.7, +9.8, +8.9
     - 6, 18, 22 and 13 edges, closed by detailed routing
     - 0
     - 18,746 and 108,487; 22,624 and 127,160
