Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core area (mm2)
     - cells
   * - trial synthesis, LANES 2 to 4 (trial_synthesis.rst)
     - cf2033c
     - synthesis
     -
     -
     -
     -
     -
     -
     - 41,095 / 51,604 / 62,182
   * - trial placement, LANES 2 (trial_placement.rst)
     - e5e5ea3
     - placement and repair, ideal clocks
     - -0.00
     - -0.00
     - -0.69 (fast, before hold repair)
     - not routed
     - not run
     - 2.416
     - 45,525
   * - port logic guided south (fence_south_band.rst)
     - e5e5ea3
     - global route
     - 0.00 after repair
     -
     - -0.68 before the tree
     - 34,737
     - not run
     - 2.416
     -
   * - wider gap and channel (wide_channel.rst)
     - e5e5ea3
     - global route
     - -1.13 at global route
     - -28.73
     - -0.18
     - 1,311
     - not run
     - 2.416
     -
   * - first full pass and sign-off (first_full_pass.rst)
     - 27db254
     - GDS, whole sign-off run
     - -1.92 (slow, extracted)
     - -38.06
     - -0.146 (fast)
     - 2,656
     - 780 router, 39 DRC
     - 2.416
     - 47,865
   * - widened row, make all and sign-off (widened_row.rst)
     - 275d73f
     - GDS, whole sign-off run
     - -1.54 (slow, extracted)
     - -15.63
     - -0.068 (fast)
     - 0
     - 0 router; decks rerun
     - 2.418
     - 47,583
   * - closure: frozen RTL, ECO and second route, make signoff from a clean clone (closure.rst)
     - fa1ae0f
     - GDS, whole sign-off run
     - -0.171 (slow, extracted)
     - -1.28
     - -0.065 (typical)
     - 0
     - 0 router; DRC and LVS passed
     - 2.418
     - 48,078
   * - closure rounds: registered commands, three corners, ECO rounds, make finish and sign-off without DRC and
       LVS (closure_rounds.rst)
     - 00dc9f4
     - GDS, sign-off without DRC and LVS
     - +0.080 (slow, extracted)
     - 0.00
     - +0.036 (fast)
     - 0
     - 0 router; DRC not run
     - 2.427
     - 48,334
   * - release 1.0, make signoff and make views from a clean clone (release_1_0.rst)
     - 7b4980b
     - GDS, whole sign-off run, views
     - +0.080 (slow, extracted)
     - 0.00
     - +0.036 (fast)
     - 0
     - 0 router; DRC and LVS passed
     - 2.427
     - 48,334
   * - first 1.1 run: clock gating, sized clock tree, extracted layer values, make signoff from a clean clone
       (power_recovery.rst)
     - 1b7360c
     - GDS, whole sign-off run
     - +0.172 (slow, extracted)
     - 0.00
     - +0.028 (fast)
     - 0
     - 0 router; DRC and LVS passed; electrical failed
     - 2.418
     - 47,390
   * - second 1.1 run, make signoff from a clean clone (power_recovery.rst)
     - e9b70ea
     - stopped in ECO round 1 (EST-0104)
     - -0.448 at ECO round 0
     -
     - -0.007 (fast) at ECO round 0
     - 0
     - not run
     - 2.418
     -
   * - release 1.1, make signoff and make views from a clean clone (release_1_1.rst)
     - 3bed069
     - GDS, whole sign-off run, views
     - +0.061 (slow, extracted)
     - 0.00
     - +0.034 (fast)
     - 0
     - 0 router; DRC and LVS passed
     - 2.418
     - 47,438

   * - 1.1 databases timed at 8.0 ns (speed_grade.rst)
     - 9d62499
     - path classes on the 1.1 release build
     - -0.613 (slow, extracted)
     -
     - +0.034 (fast)
     -
     -
     - 2.418
     - 47,438
   * - first 1.2 run, clean clone (speed_grade.rst)
     - 2d004b5
     - ECO round 1, stopped with the router at 88 violations
     - +0.13 (global route), -0.647 (round 0, extracted)
     - -2.74 (round 0)
     - +0.003 (fast, round 0)
     - 0
     - 88 router violations in round 1
     - 2.418
     -
   * - second 1.2 run, clean clone (speed_grade.rst)
     - 92a35ce
     - ECO round 1, stopped for the slew change of the rounds
     - +0.15 (global route)
     - 0.00
     - +0.05 (global route)
     - 0
     -
     - 2.418
     -
   * - first 1.2 candidate, make signoff from a clean clone (release_1_2.rst)
     - 06cd1bf
     - GDS, whole sign-off run; gatesim failed, so not released
     - +0.112 (slow, extracted)
     - 0.00
     - +0.032 (fast)
     - 0
     - 0 router; DRC and LVS passed
     - 2.418
     - 46,130
   * - second 1.2 candidate, make signoff from a clean clone (release_1_2.rst)
     - b56b102
     - GDS, whole sign-off run; SIGNOFF OPEN with gatesim open, so not released
     - +0.088 (slow, extracted)
     - 0.00
     - +0.033 (fast)
     - 0
     - 0 router; DRC and LVS passed
     - 2.418
     - 46,308
   * - release 1.2, make signoff from a clean clone (release_1_2.rst)
     - c9092c3
     - GDS, whole sign-off run; SIGNOFF PASS, make views and signoff --release passed
     - +0.088 (slow, extracted)
     - 0.00
     - +0.033 (fast)
     - 0
     - 0 router; DRC and LVS passed
     - 2.418
     - 46,308
   * - dpd_top_4lane trial placement and global route (four_lane.rst)
     - 8c2924b
     - global route, 8.695 ns
     - -0.00 at placement, +0.01 at global route
     - 0.00
     - +0.02 (global route)
     - 0
     - not routed
     - 2.781
     -
   * - dpd_top_4lane, solver-band guides (four_lane.rst)
     - 8c2924b
     - repair stopped: global placement did not converge
     - -14.35 after repair
     - -4,836
     -
     - not routed
     - not run
     - 2.781
     -
   * - dpd_top_4lane detailed route (four_lane.rst)
     - 8c2924b
     - stopped in router iteration 11 (947 violations)
     -
     -
     -
     - 0
     - 947 after iteration 10
     - 2.781
     -
   * - dpd_top_4lane first full pass, capped route and sign-off (four_lane.rst)
     - 1fc0971
     - GDS, whole sign-off run, both modes; SIGNOFF FAIL
     - +0.017 (slow, extracted)
     - 0.00
     - -0.023 (fast)
     - 0
     - 3,151 router markers, 604 DRC
     - 2.781
     - 65,237
   * - dpd_top_4lane closure trial a, register file in a region (four_lane.rst, Closure)
     - 9828741
     - detailed route stopped after iteration 4 (3,549 violations)
     - +0.17 at global route
     - 0.00
     - +0.05 (global route)
     - 0
     - 3,549 after iteration 4
     - 2.781
     -
   * - dpd_top_4lane closure trials b, c and e, global-route reservations and lane regions (four_lane.rst)
     - 9828741 to 90e0abc
     - global route: overflow (b 5,666 edges, c 80) or congestion in the hold repair (e)
     -
     -
     -
     - 5,666 / 80 / stopped
     - not run
     - 2.781
     -
   * - dpd_top_4lane closure trial d, register file over the band's height (four_lane.rst)
     - 9828741
     - detailed route stopped after iteration 4 (3,572 violations)
     - +0.16 at global route
     - 0.00
     - +0.04 (global route)
     - 0
     - 3,572 after iteration 4
     - 2.781
     -
   * - dpd_top_4lane closure trials f and h, entry-flop array in a region and a region at 30% (four_lane.rst)
     - 90e0abc
     - global placement diverged (stopped by the flow); f without its region too congested to route
     -
     -
     -
     - not routed
     - not run
     - 2.781
     -
   * - dpd_top_4lane closure trial i, Metal2 reserved over the whole core (four_lane.rst)
     - 90e0abc
     - global route; stopped below the route's entry limit
     - -1.18 at global route
     - -2.85
     - -0.67 (global route)
     - 0
     - not run
     - 2.781
     -
   * - dpd_top_4lane closure trial j, Metal2 reserved over the register file (four_lane.rst)
     - 90e0abc to 64a0628
     - detailed route clean after 14 iterations; ECO stopped in round 3 (RSZ-0074)
     - -0.102 after ECO round 2 (slow, extracted)
     -
     - +0.032 after ECO round 2
     - 0
     - 0 after iteration 13
     - 2.781
     -
   * - dpd_top 1.3 candidate run (release_1_3.rst)
     - 90e0abc
     - GDS, whole sign-off, views, --release; SIGNOFF PASS
     - +0.088 (slow, extracted)
     - 0.00
     - +0.033 (fast)
     - 0
     - 0
     - 2.418
     - 46,308
   * - dpd_top 1.3 release run (release_1_3.rst)
     - 433e2b8 (stages to global route at 5eeb073)
     - GDS, whole sign-off, views, --release; SIGNOFF PASS
     - +0.088 (slow, extracted)
     - 0.00
     - +0.033 (fast)
     - 0
     - 0
     - 2.418
     - 46,308
   * - dpd_top_4lane release run at cc67014 (four_lane.rst)
     - cc67014
     - GDS and sign-off, stopped before its last checks; electrical and clocks failed
     - +0.135 after ECO round 3 (slow, extracted)
     -
     - +0.032 after ECO round 3
     - 0
     - 0 after iteration 13
     - 2.781
     -
   * - dpd_top_4lane release run at 433e2b8 (four_lane.rst)
     - 433e2b8 (stages to global route at 5eeb073)
     - ECO round 4, stopped (setup failing after the clock rule)
     - -0.598 after ECO round 3 (slow, extracted)
     - -7.48
     - +0.032 after ECO round 3
     - 0
     - 0 after iteration 13
     - 2.781
     -
   * - dpd_top_4lane run at 90d1373 (release_1_3.rst, four_lane.rst)
     - 90d1373 (stages to global route at 5eeb073)
     - GDS, whole sign-off; SIGNOFF PASS
     - +0.129 (slow, extracted)
     - 0.00
     - +0.032
     - 0
     - 0
     - 2.781
     - 64,583
   * - dpd_top, mended RTL (release_1_4.rst)
     - 5f5b465
     - ECO round 2, stopped (sizing left the register read path failing)
     - -0.781 after ECO round 1 (slow, extracted)
     -
     - +0.030 after ECO round 1
     - 0
     - 0
     - 2.418
     -
   * - dpd_top_4lane, mended RTL (release_1_4.rst)
     - 5f5b465
     - global route, stopped after 90 minutes in the congestion loop
     -
     -
     -
     -
     - not routed
     - 2.781
     -
   * - dpd_top_4lane, mended RTL (release_1_4.rst)
     - dbdb869 and d8d5b97
     - global route, stopped by GRT-0232 and GRT-0116 (37 edges)
     -
     -
     -
     - 37 edges (d8d5b97)
     - not routed
     - 2.781
     -
   * - dpd_top, mended RTL (release_1_4.rst)
     - 47a8df9, repeated at 4b0f53f (stages to the clock tree at 5f5b465)
     - ECO round 2, stopped (register read path unchanged by the round)
     - -0.987 after ECO round 1 (slow, extracted); -0.06 at global route
     - -0.13 at global route
     - +0.033 after ECO round 1
     - 0
     - 0 after iteration 9
     - 2.418
     -
   * - dpd_top_4lane, mended RTL (release_1_4.rst)
     - bc9c1cc (stages to the clock tree at 5f5b465)
     - global route, stopped in the antenna repair after 2 h 15 min (congestion loop)
     -
     -
     -
     - 37 edges left by the last whole route
     - not routed
     - 2.781
     -
   * - dpd_top_4lane, mended RTL, antenna repair left to the detailed route (release_1_4.rst)
     - 9e99011
     - global route; the detailed-route stage refused it (FLW-42)
     - -3.68 at global route
     - -44.95 at global route
     - -0.07 at global route
     - 37 edges left by the last whole route
     - not routed
     - 2.781
     -
   * - dpd_top, mended RTL, read path held south (release_1_4.rst)
     - 0cf5a0d
     - sign-off, stopped after clocks failed (clock-pin slew 198.95 ps at typical)
     - +0.274 after ECO round 1 (slow, extracted); +0.13 at global route
     - 0.00
     - +0.025 after ECO round 1
     - 0
     - 0 after iteration 8
     - 2.418
     -
   * - dpd_top, mended RTL, clock ECO stage (release_1_4.rst)
     - 736c2b1 (stages to the ECO at 0cf5a0d)
     - GDS, whole sign-off; SIGNOFF PASS (29 checks), own checks
     - +0.274 (slow, extracted)
     - 0.00
     - +0.025
     - 0
     - 0
     - 2.418
     - 45,898 (34,307 buffers and ties aside)

   * - dpd_top_4lane, mended RTL, register file's region capped at 0.75 (release_1_4.rst)
     - dcf4027
     - GDS, whole sign-off; SIGNOFF FAIL (clocks, electrical), own checks passed
     - +0.427 (slow, extracted); +0.14 at global route
     - 0.00
     - +0.032
     - 0
     - 0
     - 2.781
     - 63,975 (48,700 buffers and ties aside)
   * - dpd_top_4lane, mended RTL, last ECO stage (release_1_4.rst)
     - 84226e1 (stages to the ECO from the run at dcf4027)
     - GDS, whole sign-off; SIGNOFF PASS (29 checks), own checks
     - +0.427 (slow, extracted)
     - 0.00
     - +0.017
     - 0
     - 0
     - 2.781
     - 63,979 (48,700 buffers and ties aside)
   * - dpd_top, mended RTL, last ECO stage (release_1_4.rst)
     - 941ec2b (global route again, detailed route from the run at 736c2b1)
     - GDS, whole sign-off; SIGNOFF PASS (29 checks), own checks; layout equal to 736c2b1's
     - +0.274 (slow, extracted)
     - 0.00
     - +0.025
     - 0
     - 0
     - 2.418
     - 45,898 (34,307 buffers and ties aside)
   * - dpd_top_4lane, mended RTL, port buffer at hresetn (release_1_4.rst)
     - 6225886 (last ECO of 045c82b on the routed database of the run at dcf4027)
     - GDS, whole sign-off; SIGNOFF PASS (29 checks), own checks, views' checks
     - +0.427 (slow, extracted)
     - 0.00
     - +0.017
     - 0
     - 0
     - 2.781
     - 63,980 (48,700 buffers and ties aside)
   * - dpd_top_4lane, mended RTL, release run (release_1_4.rst)
     - 3b5f26d (the build of the run at 6225886)
     - signoff run --release; SIGNOFF PASS (30 checks)
     - +0.427 (slow, extracted)
     - 0.00
     - +0.017
     - 0
     - 0
     - 2.781
     - 63,980 (48,700 buffers and ties aside)
   * - dpd_top, mended RTL, release run (release_1_4.rst)
     - 6225886 (layout of 941ec2b, rebuilt byte for byte at 045c82b)
     - signoff run --release; SIGNOFF PASS (30 checks)
     - +0.274 (slow, extracted)
     - 0.00
     - +0.025
     - 0
     - 0
     - 2.418
     - 45,898 (34,307 buffers and ties aside)
   * - dpd_top_4lane, mended RTL, region at 35% and capped at 0.80 (release_1_4.rst)
     - dcf4027 with that setting
     - global route
     - +0.11 at global route
     - 0.00
     - -0.08 at global route
     - 0
     - not routed
     - 2.781
     -
   * - dpd_top_4lane, mended RTL, region at 30% (release_1_4.rst)
     - dcf4027 with that setting
     - global placement diverged (0.2496, FLW-18)
     -
     -
     -
     -
     -
     - 2.781
     -

Figures of placement runs come from build/flow/reports/repair_timing.txt and floorplan.txt of that run.
