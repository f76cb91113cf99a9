top-route-1: the top with its hand-placed trunk, from the tree to GDS
=====================================================================

Commit 3dd3a45 (flow), lane views written from the routed lane of lane-route-1, ORFS at 8
threads: floorplan and placement with the chains of each former clock domain stitched, the
clock step with ``flow/scripts/top_clock_trunk.tcl`` and ``flow/scripts/top_post_cts.tcl``,
global routing, detailed routing, the final report and the GDS.

The trunk is 15 SLVT buffers from the root mux at the southwest corner to the four lane taps and
the shared tap, whose branch is lengthened to 530 um to match. After the tree and repair
(``scripts/trunk_report.tcl``, estimated parasitics, one corner a session)::

    PASS  slow  tap spread 4.2 ps, limit 20 ps
    PASS  fast  tap spread 2.2 ps, limit 20 ps
    FAIL  slow  u_lane0 clk_phy 413.2 clk_h 511.4 clk_q 441.8 ps, spread 98.2 ps, limit 15 ps
    FAIL  slow  twelve lane clock pins from 403.3 to 519.3 ps, spread 115.9 ps, limit 20 ps

The taps are balanced, but the three gates of each divider set (ICGx1) drive their lane pin
together with the root of a register tree of very different size: the clk_h gates of the lane
sets carry the training compare logic of their lane (about 1,200 flops), the clk_phy gates
almost nothing. So each lane's clk_h pin sees its clock 100 ps after clk_phy at SS. The trees
below the gates come from the stock tree builder, which does not balance gated branches against
free ones (``scripts/clock_report.tcl``, same database)::

    FAIL  slow  clk_h insertion 718.3 to 913.2 ps over 5201 registers, limit 714 ps
    FAIL  slow  clk_h skew 195.0 ps, limit 80 ps
    FAIL  slow  clk_q skew 245.2 ps, limit 80 ps
    FAIL  slow  clk_q to clk_h arrival difference 264.3 ps over 16133 register pairs, limit 100 ps

The next pass gives each gate a fixed load (one buffer to the lane pin, one to the root of the
register tree, the same cells in every set) and builds the register trees with their gated
branches balanced.

A first attempt at the clock step repaired hold with both corners loaded, and started from
8,396 endpoints and -346 ps. Read with ``-format full_clock_expanded``, the capturing clk_h
took 192 ps through its gate at the fast corner, the slow corner's figure: with both corners in
one session a divided clock gets the slow latency up to its gate. We stopped that run. The
clock and global-route steps of the top now repair setup only (``POST_CTS_REPAIR_ARGS``,
``SKIP_INCREMENTAL_REPAIR``), and hold is left to a repair in sessions of one corner.

Setup after the tree, both corners loaded (slow column valid)::

    clock        setup (slow)  hold (fast)
    clk_phy             -85.4       -108.7
    rdqs_div3          -120.2         12.6
    clk_h_l0            183.2       -346.4
    clk_q                 7.3       -291.4

The rdqs_div misses are the scan ports of the lanes' strobe chains, then timed with a 300 ps
budget from the southwest corner to lane 3; the SDC now gives the tester 100 ps there.

Global routing used at most 35% of any layer (M3), with no overflow, in 12 minutes::

    M2              778108        245541           31.56%             0 /  0 /  0
    M3              982051        340001           34.62%             0 /  0 /  0
    M7             1035039         19595            1.89%             0 /  0 /  0

Detailed routing did not finish. Its first pass took 48 minutes at 8 threads and ended with
25,542 violations, three quarters of them on M2::

    [INFO DRT-0199]   Number of violations = 25542.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   2468    111    702     14    343     27     92     12    142      2      7
    eolKeepOut           0   7875      0    927      0    607      0     42      0     36      0      0

The second pass had reached 20% after 16 minutes when we stopped it, and a run limited to
these two passes (``DETAILED_ROUTE_END_ITERATION``) was stopped as well, since neither could
leave time for the sign-off run in this session. So the top has no GDS yet, and neither
sign-off, flat timing nor the clock figures on extracted parasitics have been run on it.

The lane, with its M2 and M3 adjusted down, routed clean in five passes; the top kept the
platform's flat 0.25 on every layer while M6 and M7 stayed nearly empty. The next run gives
the top the same treatment (M2 and M3 down, M6 and M7 open) and is judged at global route
before detailed routing starts.
