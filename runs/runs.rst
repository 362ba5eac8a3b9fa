Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV
and 30 ps uncertainty in mode func. Before the clock tree, clocks are ideal
and hold is not repaired, so the hold column only shows that nothing is
already broken. Area is the placed standard-cell area without taps or
macros. For a routed run, WNS, TNS and hold (the worst at FF) are sign-off's
where sign-off timed the layout, and else the flow's final report on
extracted parasitics; area is then the routed cell area without taps or
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 3/4/5 levels
     - both
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     -
     - `trial synthesis <trial_synthesis.rst>`_
   * - first placement
     - spindle_lane
     - global placement
     - -40.5
     - -474
     - +3.2
     - not routed
     - not routed
     - 5,025
     - `first placement <first_placement.rst>`_
   * - first placement
     - spindle_top
     - global placement
     - -190.8
     - -3,565
     - +47.4
     - not routed
     - not routed
     - 8,304
     - `first placement <first_placement.rst>`_
   * - lane route 1
     - spindle_lane
     - final, GDS
     - -25.3
     - -234
     - +11.6
     - not kept
     - 0
     - 5,302
     - `macro clocks <lane_macro_clocks.rst>`_
   * - lane route 2
     - spindle_lane
     - final, GDS
     - -8.7
     - -22
     - +10.2
     - not kept
     - 0
     - 5,285
     - `macro clocks <lane_macro_clocks.rst>`_
   * - lane route 3
     - spindle_lane
     - final, GDS
     - -12.4
     - -76
     - +12.3
     - not kept
     - 0
     - 5,292
     - `macro clocks <lane_macro_clocks.rst>`_
   * - lane route 4
     - spindle_lane
     - final, GDS
     - +18.2
     - 0
     - +11.7
     - not kept
     - 0
     - 5,300
     - `test nets <lane_test_nets.rst>`_
   * - lane route 5
     - spindle_lane
     - final, GDS
     - +25.9
     - 0
     - +11.5
     - not kept
     - 0
     - 5,301
     - `test nets <lane_test_nets.rst>`_
   * - lane route 6
     - spindle_lane
     - final, GDS
     - +13.9
     - 0
     - +11.2
     - not kept
     - 0
     - 5,288
     - `test nets <lane_test_nets.rst>`_
   * - lane route 7
     - spindle_lane
     - whole sign-off
     - +18.2
     - 0
     - +12.2
     - 1 track, free
     - 0
     - 5,295
     - `lane sign-off <lane_signoff.rst>`_
   * - lane route 8
     - spindle_lane
     - whole sign-off
     - +18.2
     - 0
     - +12.2
     - 1 track, free
     - 0
     - 5,295
     - `lane sign-off <lane_signoff.rst>`_
   * - lane route 8, fourth whole run
     - spindle_lane
     - SIGNOFF PASS
     - +18.2
     - 0
     - +12.2
     - 1 track, free
     - 0
     - 5,295
     - `lane sign-off <lane_signoff.rst>`_
   * - top route 1
     - spindle_top
     - clock tree (global route stopped, DRT-0073)
     - 0.0
     - 0
     - +10.0
     - not routed
     - not routed
     - 8,531
     - `top route <top_route.rst>`_
   * - top route 2
     - spindle_top
     - global route
     - 0.0
     - 0
     - +10.1
     - 5 edges, 1 track
     - not routed
     - 8,657
     - `top route <top_route.rst>`_
   * - top route 3
     - spindle_top
     - global route
     - -221.0
     - -16,345
     - +10.1
     - not judged
     - not routed
     - not kept
     - `top route <top_route.rst>`_
   * - top route 4
     - spindle_top
     - final, GDS
     - 0.0
     - 0
     - +11.7
     - 20 edges, 1 track
     - 0
     - 8,612
     - `top route <top_route.rst>`_
   * - top route 5
     - spindle_top
     - final, GDS
     - 0.0
     - 0
     - +11.7
     - 39 edges, free
     - 0
     - 8,571
     - `top route <top_route.rst>`_
   * - flat timing, lane route 8 and top route 5
     - both
     - routed, flat
     - -39.9
     - -40
     - +9.9
     -
     -
     -
     - `flat timing <flat_timing.rst>`_
   * - top route 6
     - spindle_top
     - final, GDS
     - 0.0
     - 0
     - +11.3
     - 39 edges, free
     - 0
     - 8,571
     - `top route <top_route.rst>`_
   * - top route 7
     - spindle_top
     - SIGNOFF PASS
     - 0.0
     - 0
     - +11.6
     - 14 edges, free
     - 0
     - 8,555
     - `top sign-off <top_signoff.rst>`_
   * - flat timing, lane route 8 and top route 7
     - both
     - routed, flat
     - 0.0
     - 0
     - +9.0
     -
     -
     -
     - `flat timing <flat_timing.rst>`_
   * - top route 7, no timing-driven placement (not kept)
     - spindle_top
     - final, GDS
     - -0.7
     - not kept
     - +5.6
     - not kept
     - not kept
     - not kept
     - `top size <top_size.rst>`_
   * - top route 7, slew margin 0 (not kept)
     - spindle_top
     - final, GDS
     - -121.6
     - not kept
     - -1.1
     - not kept
     - 0
     - not kept
     - `top size <top_size.rst>`_
   * - lane route 9, outline 117.072 um
     - spindle_lane
     - final, GDS
     - -17.8 (scan latch)
     - -47.8
     - +10.9
     - 0
     - 0
     - 5,288
     - `outline <outline.rst>`_
   * - lane route 10, clock balance after routing
     - spindle_lane
     - SIGNOFF PASS
     - +5.5
     - 0
     - +14.1
     - 0
     - 0
     - 5,318
     - `closure sign-off <closure_signoff.rst>`_
   * - top route 8, outline 609.12 um
     - spindle_top
     - final, GDS
     - -1.5
     - -1.5
     - +7.4
     - 0
     - 0
     - 8,596
     - `clock balance <top_clock.rst>`_
   * - top routes 9 to 26, clock balance trials
     - spindle_top
     - final, GDS
     - -39.7 to 0.0
     - not kept
     - +1.9 to +14.1
     - 0
     - 0
     - not kept
     - `clock balance <top_clock.rst>`_
   * - top route 27
     - spindle_top
     - SIGNOFF FAIL (ir, clocks)
     - 0.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,868
     - `closure sign-off <closure_signoff.rst>`_
   * - lane B, ECO round 1 on lane route 10
     - spindle_lane_b
     - SIGNOFF PASS
     - +3.1
     - 0
     - +10.7
     - 0
     - 0
     - 5,319
     - `stepping B <stepping_b.rst>`_
   * - top B, ECO round 1 on top route 27
     - spindle_top_b
     - SIGNOFF FAIL (ir, clocks)
     - 0.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,888
     - `stepping B <stepping_b.rst>`_
   * - top route 28
     - spindle_top
     - SIGNOFF PASS, release PASS
     - 0.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,868
     - `closure sign-off <closure_signoff.rst>`_
   * - top route 29, edge rows removed (trial)
     - spindle_top
     - final, GDS; sign-off subset
     - +0.3
     - 0
     - +11.3
     - 0
     - 0
     - 8,713
     - `outline <outline.rst>`_
   * - lane B, ECO round 1 on lane route 10 (27fe108)
     - spindle_lane_b
     - SIGNOFF PASS, release PASS
     - +3.1
     - 0
     - +10.7
     - 0
     - 0
     - 5,319
     - `stepping B <stepping_b.rst>`_
   * - top B, ECO round 1 on top route 28
     - spindle_top_b
     - SIGNOFF PASS, release PASS
     - 0.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,888
     - `stepping B <stepping_b.rst>`_
   * - top clock trunk on M6 and M7 (6265545, reverted)
     - spindle_top
     - routed, flow's report
     - 0.0
     - 0
     - +13.4
     - 7
     - 0
     - 8,531
     - `top trunk <top_trunk.rst>`_
   * - lane route 11, root buffer at the clock pin (8a98fd7)
     - spindle_lane
     - SIGNOFF PASS, release PASS
     - +12.3
     - 0
     - +14.2
     -
     - 0
     - 5,319
     - `lane clock <lane_clock.rst>`_
   * - top route 30, edge rows removed, lanes aimed 4 ps late
     - spindle_top
     - final, GDS; sign-off stopped at port skew (72.7 ps)
     - 0.0
     - 0
     - +14.8
     -
     - 0
     - 8,593
     - `port clocks <port_clocks.rst>`_
   * - top route 31, late port registers moved or fed (8a98fd7)
     - spindle_top
     - SIGNOFF PASS, release PASS
     - 0.0
     - 0
     - +14.6
     -
     - 0
     - 8,596
     - `closure sign-off <closure_signoff.rst>`_
   * - lane B, ECO round 1 on lane route 11 (8a98fd7)
     - spindle_lane_b
     - SIGNOFF PASS, release PASS
     - +12.3
     - 0
     - +10.8
     -
     - 0
     - 5,319
     - `stepping B <stepping_b.rst>`_
   * - top B, ECO round 1 on top route 31 (8a98fd7)
     - spindle_top_b
     - SIGNOFF PASS, release PASS
     - 0.0
     - 0
     - +10.2
     -
     - 0
     - 8,598
     - `stepping B <stepping_b.rst>`_
   * - grade trial: release 1.1's layouts at 833 ps (66e662e)
     - both
     - sign-off layouts, timed only
     - -97.7 lane, -92.4 top
     -
     -
     -
     -
     -
     - `grade trial <grade_trial.rst>`_
   * - grade trial: the grade's first placements (66e662e)
     - spindle_lane_1200, spindle_top_1200
     - placed (estimate)
     - +17.7 lane, -56.7 top without crossings
     -
     -
     -
     -
     -
     - `grade trial <grade_trial.rst>`_
   * - grade attempt 1: provisional budgets, LVT pads (de545f8)
     - spindle_lane_1200
     - routed, sign-off timing
     - +2.7
     - 0
     - -0.9
     -
     - 0
     - 5,828
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 1 (de545f8)
     - spindle_top_1200
     - routed, sign-off timing
     - -1.2
     - -3.4
     - +10.5
     -
     - 0
     - 9,658
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 2: cfg 560, RVT pads (c729602)
     - spindle_top_1200
     - routed, sign-off timing
     - 0 at the latches
     - 0
     - +7.9
     -
     - 0
     - 9,761
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 3: cfg 510, stream 560 (c729602)
     - spindle_lane_1200
     - routed, sign-off timing
     - +9.7
     - 0
     - +12.0
     -
     - 0
     - 5,917
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 3: pads of all flavours (c729602)
     - spindle_top_1200
     - routed, flow's report
     - -207.3
     - -358.2
     - +3.5
     -
     - 0
     - 9,790
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 4: four-deep pads, trim through port buffers
     - spindle_top_1200
     - routed, sign-off timing
     - -12.9
     - -233.1
     - +10.6
     -
     - 0
     -
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 5: no RVT buffers at the top
     - spindle_top_1200
     - routed, sign-off timing
     - -8.3
     - -8.3
     - +10.7
     -
     - 0
     - 9,802
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 6: LVT trees at both levels (53653e3)
     - spindle_lane_1200
     - signed off (SIGNOFF PASS)
     - +7.2
     - 0
     - +12.0
     -
     - 0
     - 5,873
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 6 (53653e3)
     - spindle_top_1200
     - routed, sign-off timing
     - 0 at the latches
     - 0
     - +11.6
     -
     - 0
     - 9,404
     - `1.2 GHz grade <grade.rst>`_
   * - grade attempt 7: feeds for late SRAMs, SLVT feed buffers (5244f27)
     - spindle_top_1200
     - routed, sign-off timing
     - 0 at the latches
     - 0
     - +11.6
     -
     - 0
     - 9,398
     - `1.2 GHz grade <grade.rst>`_
   * - release 1.2: make signoff in a fresh clone (dc3fe50)
     - all six
     - SIGNOFF PASS with --release
     - as recorded
     - 0
     - as recorded
     -
     - 0
     - as recorded
     - `release 1.2 <release_1_2.rst>`_
   * - repairs at the resets, first lane with one-track pins (54b1fe1)
     - spindle_lane
     - sign-off fails ir (0.93% on VSS)
     -
     - 0
     -
     -
     - 0
     - 5,328
     - `repairs at the resets <reset_repairs.rst>`_
   * - repairs at the resets: make signoff with --record (c5c43a0)
     - all six
     - SIGNOFF PASS
     - lane A +22.6, top A 0 (lockup latches)
     - 0
     - lane A +9.8, top A +8.0
     -
     - 0
     - lane A 5,263, top A 9,037
     - `repairs at the resets <reset_repairs.rst>`_
   * - stripe starts taken together: make signoff with --record (9a376cc)
     - all six
     - SIGNOFF PASS; clock pins of the top and lane utilization fail
     - lane A +11.8, top A 0 (lockup latches)
     - 0
     - lane A +15.4, top A +14.0
     -
     - 0
     - lane A 5,394, top A 8,747
     - `stripe starts taken together <stripe_starts.rst>`_
   * - chains for late SRAM clock pins: make signoff with --record (37cd448)
     - all six
     - SIGNOFF PASS; lane utilization and the grade's flat timing fail
     - lane A +12.4, top A 0 (lockup latches)
     - 0
     - lane A +15.2, top A +14.8
     -
     - 0
     - lane A 5,384, top A 8,782
     - `chains for late SRAM clock pins <macro_clock_feeds.rst>`_
