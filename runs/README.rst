Runs
====

Each row is one run of the flow or of the sign-off checks that decided something. Slack is the
worst setup slack at SS and hold at FF, in ps, with ideal clocks unless the stage is past clock
tree synthesis. TNS is the setup total in ps. Overflow is the global-route overflow and DRC the
router's count; both are empty before routing. Area is the standard-cell area in um2.

The layout pictures (``byte_lane_place.png``, ``lobsterpot_phy_place.png``) are generated from a
run's placed database by ``scripts/layout_boxes.tcl`` (openroad) and
``scripts/layout_picture.py`` (klayout): standard cells in blue, macros in orange. The routed
picture ``byte_lane_routed.png`` (lane-eco-2) is the routing view that the flow's final report
writes (``reports/asap7/byte_lane/eco/final_routing.webp.png``), reduced by
``convert FILE -resize 400x -colors 64``; ``lobsterpot_phy_routed.png`` (top-final-10, the ECO'd top) is the top's,
reduced by ``convert FILE -resize 900x -colors 64``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane-place-1
     - 51b42d6 (RTL before it)
     - byte_lane
     - detailed placement
     - -36.3 (clk_phy)
     - -1,585
     - not read
     -
     -
     - 3,417
     - lane-place-1.rst
   * - lane-place-2
     - 2d7e2fa
     - byte_lane
     - detailed placement
     - +106.2 (clk_q)
     - 0
     - -2.3 (clk_q)
     -
     -
     - 3,796
     - lane-place-2.rst
   * - top-place-1
     - 374f412
     - lobsterpot_phy
     - detailed placement
     - +64.9 (clk_q)
     - 0
     - -10.8 (clk_h_l1)
     -
     -
     - 7,940 (synthesis)
     - top-place-1.rst
   * - top-place-2
     - 4a8ccb1
     - lobsterpot_phy
     - detailed placement
     - +138.1 (clk_q)
     - 0
     - -8.3 (clk_h)
     -
     -
     - 6,571
     - top-place-2.rst
   * - bench-1
     - 374f412
     - lobsterpot_phy
     - RTL simulation
     - 0 of 11 runs passed
     -
     -
     -
     -
     -
     - bench-1.rst
   * - mutants-1
     - 2f71bcf
     - lobsterpot_phy
     - mutation check
     - 25 of 30, then 30 of 30
     -
     -
     -
     -
     -
     - mutants-1.rst
   * - lane-cts-0
     - f65f4e3
     - byte_lane
     - clock tree (stopped, RSZ-0060)
     - -102 (sts_underrun)
     -
     - -98.1 (dfi inputs)
     -
     -
     -
     - lane-cts-0.rst
   * - lane-cts-1
     - (this record's commit)
     - byte_lane
     - clock tree and repair
     - +166.5 (clk_q)
     - 0
     - 0.0 (clk_q)
     -
     -
     -
     - lane-cts-1.rst
   * - top-place-3
     - 3da8289
     - lobsterpot_phy
     - detailed placement
     - +116.1 (clk_q)
     - 0
     - -5.9 (clk_h_l1)
     -
     -
     - 7,226
     - top-place-3.rst
   * - top-cts-0
     - 83e1b88 (flow before it)
     - lobsterpot_phy
     - clock tree (stopped in repair)
     - -3,221.9 (tx_dly_l0)
     -
     -
     -
     -
     -
     - top-cts-0.rst
   * - lane-route-1
     - 1c0ee6b
     - byte_lane
     - GDS
     - +56.6 (clk_phy, extracted)
     - 0
     - -5.1 (func), -207.9 (shift)
     - 0
     - 0
     - 4,453
     - lane-route-1.rst, signoff-lane-1.rst
   * - lane-eco-1
     - 3dd3a45
     - byte_lane
     - ECO routed (stopped twice, DRT-1231)
     - +57.0 (before routing)
     -
     - +4.0 func, +5.0 shift (before routing)
     -
     - 349 after pass 2
     -
     - lane-eco-1.rst
   * - top-route-1
     - 3dd3a45
     - lobsterpot_phy
     - detailed route, first pass (stopped)
     - -120.2 (rdqs_div3, after the tree)
     - -10,859.9
     - not repaired (setup only)
     - 0
     - 25,542 after pass 1
     - 42,327 (with macros)
     - top-route-1.rst
   * - lane-eco-2
     - 974f8b9
     - byte_lane
     - ECO routed to GDS; sign-off misses 1.1 ps of hold
     - +33.3 (scan_in, extracted)
     - 0
     - +1.4 (func), -1.1 (shift)
     -
     - 0
     - 4,528
     - lane-eco-2.rst, signoff-lane-2.rst
   * - top-cts-1
     - 610b39d
     - lobsterpot_phy
     - clock tree, hold at FF in shift mode, global route
     - +1.0 (clk_phy, after the tree)
     -
     - -230.5 (func, FF alone, not repaired)
     - 0
     -
     -
     - top-cts-1.rst
   * - top-route-2
     - 610b39d
     - lobsterpot_phy
     - detailed route
     -
     -
     -
     - 0
     - 0 after 6 passes (21,391 after the first)
     -
     - top-route-2.rst
   * - top-tree-trial-1
     - fd57798 (and the step of e712251)
     - lobsterpot_phy
     - clock tree (trial, scratch copy)
     -
     -
     - 5,495 endpoints under 0 at FF (func)
     -
     -
     -
     - top-tree-trial-1.rst
   * - signoff-top-1
     - 42cab95
     - lobsterpot_phy
     - sign-off run on GDS
     - +15.7 (setup, every mode and corner passes)
     -
     - -107.5 (func), -336.1 (shift)
     -
     - 0 (router)
     -
     - signoff-top-1.rst
   * - flat-timing-1
     - this record's commit
     - both, flat
     - flat timing on the final netlists
     - -22.3 (scan_in[35] to lane 3, func SS)
     - -22.3
     - -107.5 (func FF)
     -
     -
     -
     - flat-timing-1.rst
   * - shift-timing-1
     - this record's commit
     - both, flat
     - flat timing and shift-mode repair sessions with the gates' rising edge
     - +125.4 (shift SS)
     - 0
     - -307.5 (shift FF), -336.1 at SS
     -
     -
     -
     - shift-timing-1.rst
   * - top-tree-trial-2
     - this record's commit
     - top (placement of top-route-2)
     - clock tree, trials of the balancing step
     - -4.9 (clk_phy)
     -
     -
     -
     -
     -
     - top-tree-trial-2.rst
   * - lane-route-2
     - 6fa5447
     - lane
     - GDS (before its hold ECO), and a sign-off run of it
     - +47.7 (sign-off, SS)
     -
     - func passes; -122 (shift FF)
     - 0
     - 0
     - 4,652
     - lane-route-2.rst
   * - top-early-1
     - d69d289
     - top (lane views of lane-route-2's clock tree)
     - global routing
     - -212.3 (scan ports, before the SDC change)
     -
     -
     - 0
     -
     - 42,534 (with macros)
     - top-early-1.rst
   * - lane-eco-3, signoff-lane-3
     - this record's commit
     - lane
     - hold ECO of lane-route-2 to GDS, views, whole sign-off run: SIGNOFF PASS
     - +29.7 (sign-off, SS)
     - 0
     - +5.4 (func FF)
     -
     - 0 (router), 0 judged DRC markers
     - 4,648
     - lane-eco-3.rst
   * - top-final-1
     - 7b893a6
     - top (views of lane-eco-3)
     - hold stage; detailed routing stopped in its fourth pass when the machine was replaced
     - +238.9 (FF, after hold)
     -
     - +14.1 (func FF)
     - 0
     - 26,431, 6,767, 5,726 (passes 1 to 3)
     -
     - top-final-1.rst
   * - mutants-2
     - 64e5ae7, then the bench of this record's commit
     - both levels
     - mutation check
     - lane 27 of 30, top 29 then 30 of 30
     -
     -
     -
     -
     -
     - mutants-2.rst
   * - crossing-report-1
     - a7f35a5's report on top-route-2
     - flat top with four lanes
     - ratio-crossing report
     - crossings in the top 205.2 ps (limit 100)
     -
     - -85.6 (clk_q to clk_h in the top, FF)
     -
     -
     -
     - crossing-report-1.rst
   * - top-density-trial-1
     - 48afefc's parent, placement target 0.62 and 0.50
     - top (placed lane's views)
     - global routing
     - not judged (unbuffered lane clock pins in the views)
     -
     -
     - 0
     -
     - strip 53.5% and 47.0% of its rows
     - top-density-trial-1.rst
   * - lane-rebuild-1
     - a9b6d68
     - byte_lane
     - GDS with its hold ECO, views (rebuild on a new machine)
     - +29.7 (sign-off, SS)
     - 0
     - +5.4 (func FF)
     -
     - 0 (router); passes as lane-route-2 and lane-eco-3
     - 4,648
     - lane-rebuild-1.rst
   * - signoff-lane-4
     - a9b6d68's lane
     - byte_lane
     - whole sign-off run: SIGNOFF PASS
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - lane-rebuild-1.rst
   * - top-final-2
     - 9575223
     - top (views of lane-rebuild-1)
     - hold stage; detailed routing at 14 violations after pass 12, still going
     - +238.9 (FF, after hold)
     -
     - +14.1 (func FF), -7.3 (shift FF, one endpoint)
     - 0
     - 26,431 (pass 1), 6,767, 5,726, 739, ... 14 (pass 12)
     -
     - top-final-2.rst
   * - top-final-3a
     - (working tree after 5dd914f)
     - top (views of lane-rebuild-1)
     - hold stage at 6 ps shift, 15 ps functional; routing stopped in pass 1
     - +238.9 (FF, after hold)
     -
     - +6.0 (shift FF), +15.0 (func FF)
     - 0
     -
     -
     - top-final-3.rst
   * - top-final-3
     - 3a45049 (final stage c6b361d)
     - top (views of lane-rebuild-1)
     - GDS; detailed routing clean after 10 passes, 2 h 38 min at 12 threads
     - +238.9 (FF, after hold)
     -
     - +6.0 (shift FF), +5.9 (func FF), estimate
     - 0
     - 24,848 (pass 1), 5,576, 4,383, 502, 101, 22, 5, 1, 1, 0
     -
     - top-final-3.rst
   * - signoff-top-2a
     - top-final-3
     - top (base layout, before its ECO)
     - sign-off without drc and the function checks: fails structure, crossings, equiv, electrical, slack, rtl
     - -17.9 (func SS)
     - -35.0
     - -56.1 (func FF), -86.4 (shift FF)
     -
     - 0
     -
     - top-final-3.rst
   * - top-eco-1
     - 303f824
     - top (ECO of top-final-3)
     - repair passes done (2,139 cells); detailed routing stopped in pass 3 with DRT-1231
     -
     -
     -
     -
     - 7,826 (pass 1), 2,204 (pass 2)
     -
     - top-final-3.rst
   * - top-cts-fix-1
     - c3db24f
     - top (views of lane-rebuild-1)
     - clock tree stage, to check the clock step's fixes
     -
     -
     -
     -
     -
     -
     - top-final-3.rst
   * - top-final-4
     - 1e1bf19
     - top (tree of top-cts-fix-1, views of lane-rebuild-1)
     - GDS: global route, hold stage (8,702 cells), detailed routing clean in 13 passes (2 h 59 min)
     -
     -
     -
     - 0
     - 0
     -
     - top-final-4.rst
   * - signoff-top-3a
     - top-final-4
     - top (base layout, before its ECO)
     - sign-off without drc and the function checks: structure, equiv, rtl and crossings pass but for rows to remove; fails electrical, slack
     - -57.0 (func SS)
     - -79.4
     - -55.4 (func FF), -73.7 (shift FF)
     -
     - 0
     -
     - top-final-4.rst
   * - top-eco-2
     - a537839
     - top (ECO of top-final-4)
     - trim pass and repair passes (1,392 cells after 169 duplicate names left out); routing step run again by hand
     -
     -
     -
     -
     -
     -
     - top-final-4.rst
   * - signoff-lane-release-1
     - a9b6d68's lane
     - byte_lane
     - sign-off with the release bars: SIGNOFF PASS, 28 checks
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - lane-rebuild-1.rst
   * - lane-rebuild-2
     - 8086227
     - byte_lane
     - GDS with its hold ECO, as lane-rebuild-1; an ECO route with the other wires kept left 257 violations, and the stage clears every wire again
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     - 0
     - 0
     -
     - lane-rebuild-2.rst
   * - signoff-lane-5
     - lane-rebuild-2
     - byte_lane
     - whole sign-off: SIGNOFF PASS, 27 checks
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - lane-rebuild-2.rst
   * - signoff-lane-6
     - f250002
     - byte_lane
     - release run (--release): SIGNOFF PASS, 28 checks
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - signoff-lane-6.rst
   * - top-padding-trial-1
     - 8086227
     - top (views of lane-rebuild-2)
     - clock tree and global routing with one site of cell padding; stopped in the hold stage
     -
     -
     -
     - 0
     -
     -
     - top-padding-trial-1.rst
   * - top-final-5
     - 8086227
     - top (views of lane-rebuild-2)
     - GDS: as top-final-4 through detailed routing (13 passes, 2 h 11 min at 14 threads); ECO stage: first routing run clean but 1,074 nets open (FLW-0983); second run stuck at 1,305 in four tries, stopped by hand
     -
     -
     - +5.9 (func FF, estimate)
     - 0
     - 0
     -
     - top-final-5.rst
   * - top-eco-3
     - e2a7873
     - top (ECO stage of top-final-5)
     - GDS: repair passes as top-eco-2, then the whole top routed again on their placement: zero violations in ten passes, 2 h 37 min at 14 threads
     -
     -
     -
     - 0
     - 0
     -
     - top-final-5.rst
   * - signoff-top-4
     - a979388
     - top (top-eco-3)
     - sign-off, whole run: SIGNOFF FAIL, 26 groups pass; slack fails (the ECO's HB1xp67 wire repeaters on the divider clear net; hold moved by the whole route), clocks and electrical open; IR 1.14%
     - -802.6 (func SS)
     - -2,138
     - -27.2 (func FF)
     - 0
     - 0
     - 9,245
     - top-final-5.rst
   * - top-eco2-1
     - 92d9102
     - top (second ECO round on top-eco-3)
     - repair passes: 455 cells (hold -27.2 to +5.0 ps at FF, clear net -802.5 to +10.4 ps at SS in their sessions); routing with kept wires: 3,430 and 712 violations, then DRT-1231 on three pins; the routine frees one pin a try (second try 4,143 and 1,390, then DRT-1231 on the other two); stopped by hand in the third try, no GDS
     -
     -
     -
     -
     -
     -
     - top-final-5.rst
   * - lane-rebuild-3
     - 43e0dcb
     - byte_lane
     - GDS with its hold ECO on a new machine, pass for pass as lane-rebuild-2 (61 min at 8 threads)
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     - 0
     - 0
     -
     - lane-rebuild-3.rst
   * - signoff-lane-7
     - lane-rebuild-3
     - byte_lane
     - whole sign-off: SIGNOFF PASS, 27 checks, figures equal to signoff-lane-5
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - lane-rebuild-3.rst
   * - top-tree-trial-3
     - 43e0dcb to 8e03869
     - top (trial placement on the views of lane-rebuild-3's tree)
     - tree stage only, on the slow corner alone, five structures: clk_h skew 110.9 to 74.9 ps, clk_q 122.4 to 99.6 ps, crossings 173.7 to 124.4 ps at SS (estimate)
     -
     -
     -
     -
     -
     -
     - top-final-6.rst
   * - top-final-6
     - 8e03869
     - top (views of lane-rebuild-3)
     - global routing and hold stage (6,565 shift and 35 functional hold buffers); after the tree clk_h skew 62.3, clk_q 75.8, crossings 86.4 and 106.6 ps at SS (estimate)
     - +240.5 (func SS, estimate)
     -
     - +6.0 (FF, estimate)
     - 0
     -
     -
     - top-final-6.rst
   * - top-final-6 (routed)
     - 8e03869
     - top (views of lane-rebuild-3)
     - GDS: detailed routing 64 passes, 1 h 53 min at 14 threads, one M2 spacing to VSS left; routed clocks: crossings 88.1 and 131.3 ps, skew 129.7 and 137.7 ps, taps 80.2 ps at SS
     -
     -
     -
     - 0
     - 1
     -
     - top-final-6.rst
   * - signoff-top-5-partial
     - 37c41f2
     - top (top-final-6 before its ECO)
     - sign-off of slack, clocks, electrical and routing only: SIGNOFF FAIL; routing passes, setup fails on scan_in[35] only, hold as left before the ECO, clear-net slew, TT clock-pin slew on 438 pins
     - -40.4 (func SS)
     -
     - -82.1 (shift FF)
     - 0
     -
     -
     - top-final-6.rst
   * - top-eco-4
     - 37c41f2
     - top (ECO stage of top-final-6)
     - repair passes: 1,452 hold cells, setup to +9.6 ps; kept-wire route: DRT-1231 on two pins freed in one try, then 19,310 and 22,041 violations, stopped by hand; restarted as a whole route (TOP_ECO_ROUTE_WHOLE=1): at 1 violation (the base route's M2 spacing beside a training gate's first delay stage) from its seventeenth pass, still running at the end of the record, no GDS
     -
     -
     -
     -
     -
     -
     - top-final-6.rst
   * - bench-2
     - 35bcce1, then f6a6e12 to b0ac9d9
     - lobsterpot_phy
     - RTL simulation: four new checks fail on the old RTL (8 of 12 runs pass) and pass on the repaired RTL (12 of 12)
     -
     -
     -
     -
     -
     -
     - bench-2.rst
   * - lane-rebuild-4
     - 35bcce1
     - byte_lane
     - GDS with its hold ECO on a new machine, pass for pass as lane-rebuild-3 (66 min at 8 threads)
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     - 0
     - 0
     -
     - lane-rebuild-4.rst
   * - signoff-lane-8
     - lane-rebuild-4
     - byte_lane
     - whole sign-off: SIGNOFF PASS, 27 checks, figures equal to signoff-lane-7
     - +29.7 (SS)
     - 0
     - +5.4 (func FF)
     -
     - 0
     -
     - lane-rebuild-4.rst
   * - mutants-3
     - cafa002 (lane), 3ecc737 (top)
     - both
     - mutation check: lane 27 of 30 and 19 of 20 control, top 30 of 30 and 17 of 20 control; six survivors listed
     -
     -
     -
     -
     -
     -
     - mutants-3.rst
   * - mutants-4
     - f02401b (bench), 6d67710 (bench mutant cases)
     - both
     - mutation check: figures of mutants-3; the bench's training run fails on two one-line faults of the training slice (popcount carry, phase 1 write select), which passed every run of the bench of ed22ca5
     -
     -
     -
     -
     -
     -
     - mutants-4.rst
   * - top-final-7
     - cafa002 (RTL), 7b395d6 (flow)
     - top (views of lane-rebuild-4)
     - GDS and its ECO stage: tree stage with parts of at most 120 um (clk_q skew 135.5 ps, estimate), base route clean in ten passes (1 h 14 min at 14 threads), 827 repair cells, whole route clean in ten passes (1 h 12 min); routed and ECO'd: taps 89.0 ps, clk_q skew 139.0 ps, crossing 134.4 ps at SS
     - +7.4 (func SS, ECO session)
     -
     - +5.0 (FF, ECO session)
     - 0
     - 0
     - 9,304.5
     - top-final-7.rst
   * - signoff-top-6
     - 55bbe0c
     - top (ECO'd top-final-7)
     - whole sign-off: SIGNOFF FAIL, 26 groups pass (routing, DRC, LVS, IR 1.19%, gatesim, mutants); slack, clocks (port skew clk_phy 58.3 ps, TT clock-pin slew) and electrical (37 slew pins at SS) fail
     - -18.8 (func SS)
     - -18.8
     - -36.7 (FF)
     -
     - 0
     - 9,304.5
     - top-final-7.rst
   * - top-final-8
     - b56a17c (ECO stage on top-final-7's base route)
     - top (views of lane-rebuild-4)
     - ECO stage again: trim pass with the divider sets' register branches, 1,013 repair cells, route of every signal net with 2,365 clock nets' wires kept, clean in ten passes (1 h 56 min at 14 threads); taps 61.2 ps, clk_h skew 73.9, clk_q 124.2 ps at SS, routed and extracted
     - +5.0 (func SS, ECO session)
     -
     - +5.0 (FF, ECO session)
     - 0
     - 0
     - 9,293.5
     - top-final-8.rst
   * - signoff-top-7
     - b56a17c
     - top (top-final-8)
     - whole sign-off: SIGNOFF FAIL, 26 groups pass; hold at FF (44 pattern-SRAM inputs), TT clock-pin slew (230.4 ps on 423 pins) and 27 slew pins at SS fail; clk_phy port skew, shift output hold and hold at SS and TT pass
     - +5.4 (func SS)
     - 0
     - -11.1 (FF)
     -
     - 0
     - 9,293.5
     - top-final-8.rst
   * - top-final-9
     - b97b9e0, route step 56bbd2f (ECO stage on top-final-7's base route)
     - top (views of lane-rebuild-4)
     - ECO stage with the clock pass: 1,199 repair cells, first route stopped on DRT-0222 (three unloaded buffers), second clean in twelve passes (2 h 1 min at 12 threads); taps 56.1 ps, clk_h skew 146.3 (one lockup latch), clk_q 94.6 ps at SS; not adopted
     - +5.0 (func SS, ECO session)
     -
     - +5.0 (FF, ECO session)
     - 0
     - 0
     -
     - top-final-9.rst
   * - signoff-top-8
     - c1ba52c
     - top (top-final-9)
     - whole sign-off: SIGNOFF FAIL; slack (setup SS -0.5 ps on 1 endpoint, hold TT -2.4, FF -13.4 ps) and electrical (slew at FF and SS) fail; clock-pin slew at TT 132.0 ps on 39 pins
     - -0.5 (func SS)
     - -0.5
     - -13.4 (FF)
     -
     - 0
     -
     - top-final-9.rst
   * - signoff-top-9
     - 898f0ad
     - top (top-final-8, put back)
     - whole sign-off repeated on top-final-8: SIGNOFF OPEN, the figures of signoff-top-7, every miss under a pending row
     - +5.4 (func SS)
     - 0
     - -11.1 (FF)
     -
     - 0
     - 9,293.5
     - top-final-9.rst
   * - top-final-10
     - 766ac5e (ECO stage on top-final-7's base route)
     - top (views of lane-rebuild-4)
     - ECO stage with touched nets on placement estimates and lone registers moved before leaves are cloned: 1,187 repair cells, route of every signal net with 2,273 clock nets' wires kept, clean in twelve passes (1 h 28 min at 14 threads with the GDS); taps 61.3 ps, clk_h skew 82.8, clk_q 92.5 ps, crossings 87.8 and 75.6 ps at SS, forwarded clocks pass, routed and extracted
     - +11.5 (func SS, ECO session)
     -
     - +5.0 (FF, ECO session)
     - 0
     - 0
     - 9,327.9
     - top-final-10.rst
   * - signoff-top-10
     - 5029758
     - top (top-final-10)
     - whole sign-off: SIGNOFF FAIL, 26 groups pass; hold at SS (-8.1 ps, 1 endpoint), TT (-2.7) and FF (-12.2, 15), slew at SS (13 pins), TT (1) and FF (43 pins of one net) fail; clock-pin slew at TT 128.8 ps on 49 pins; setup, shift output hold and clk_phy port skew pass
     - +29.9 (func SS)
     - 0
     - -12.2 (FF)
     -
     - 0
     - 9,327.9
     - top-final-10.rst
   * - signoff-top-11
     - 905e032
     - top (top-final-10)
     - whole sign-off repeated with signoff/pending rewritten for top-final-10 (committed after the run): SIGNOFF OPEN, the figures of signoff-top-10, every miss under a pending row; IR 1.19%
     - +29.9 (func SS)
     - 0
     - -12.2 (FF)
     -
     - 0
     - 9,327.9
     - top-final-10.rst
   * - top-final-11
     - ea66022 (ECO stage on top-final-7's base route)
     - top (views of lane-rebuild-4)
     - ECO stage with earlier passes' estimates from a SPEF file: 1,319 repair cells (functional hold at FF from -14.6 ps on 127 endpoints, 81 buffers); route of every signal net with 2,273 clock nets' wires kept, clean in ten passes (1 h 55 min with the GDS); taps 63.6 ps, clk_q skew 101.9 ps at SS; not adopted
     - +14.4 (func SS, ECO session)
     -
     - +5.0 (FF, ECO session)
     - 0
     - 0
     -
     - top-final-11.rst
   * - signoff-top-12
     - 3a531c8
     - top (top-final-11)
     - whole sign-off: SIGNOFF OPEN under top-final-10's rows; hold -10.2 ps at SS, -4.8 at TT, -13.1 at FF (71 endpoints), slew on 76, 53 and 101 pins at SS, TT and FF, clock-pin slew at TT 131.1 ps on 44 pins; figures not kept in runs/signoff.csv
     - +20.4 (func SS)
     - 0
     - -13.1 (FF)
     -
     - 0
     - 9,336.0
     - top-final-11.rst
