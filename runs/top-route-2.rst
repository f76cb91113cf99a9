top-route-2: the top's detailed routing with M2 and M3 adjusted down
====================================================================

Commit 610b39d, ``make -f flow/flow.mk top-route TOP_HOLD_MODES=shift`` at 8 threads on the
global route of top-cts-1, after the hold stage. The global route, with M2 at 0.5, M3 at 0.4,
M4 and M5 at 0.15 and M6 and M7 at 0.1 (``flow/scripts/top_global_route.tcl``), needed ten
extra iterations and ended without overflow, with M2's demand down by a third against
top-route-1::

    M2              505838        168243           33.26%             0 /  0 /  0
    M3              738213        271066           36.72%             0 /  0 /  0
    M4              832544        250428           30.08%             0 /  0 /  0
    M7             1352467         22234            1.64%             0 /  0 /  0

The first detailed pass took 43 minutes (49 in top-route-1) and left 21,391 violations (25,542),
still mostly end-of-line keep-outs on M2::

    [INFO DRT-0199]   Number of violations = 21391.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1264     42    322      6    424     31    207      9    148      2      2
    eolKeepOut           0   6093      0    431      0    803      0     90      0     30      0      6

The second pass took 57 minutes (top-route-1's had reached 20% after 16) and left 3,773. Its
report (``5_route_drc.rpt-1.rpt``, read by a short script of the session) puts 3,606 of them,
96%, in the north strip above the lanes (y from 105 um), spread along its whole length, with
the densest 20 um squares (about 300 each) at x = 160, 260 to 300 and 340 um; 1,395 are M2
end-of-line keep-outs. The lane edges and the SRAM channels below hold 167. The strip's own
density, not the lanes' pin edges, is what the router works through; the next floorplan gives
the strip more height or less placement density.

The later passes converged, and detailed routing ended clean after 2 hours 34 minutes at 8
threads, with a peak of 25.6 GB::

    [INFO DRT-0199]   Number of violations = 21391.
    [INFO DRT-0199]   Number of violations = 3773.
    [INFO DRT-0199]   Number of violations = 2953.
    [INFO DRT-0199]   Number of violations = 150.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:16:13, elapsed time = 02:34:16, memory = 21932.55 (MB), peak = 25637.26 (MB)

The route stage as a whole (detailed routing, fill) took 2 hours 44 minutes.

Final stage and the project's own reports
-----------------------------------------

The final stage (report, extraction, GDS merged with the ECO'd lane of lane-eco-2) took 6
minutes; its first netlist was refused by yosys in sign-off (trunk nets named as their
buffers), and the final stage ran again with the nets renamed (commit 42cab95). The final
report's own drop analysis, fed over every strap, read 0.93% on VDD and VSS.

``scripts/trunk_report.tcl`` on the final database with its SPEF (one corner a session)::

    info  slow  tap latency (ps): lane0 331.4 lane1 329.0 lane2 322.3 lane3 319.9 shared 264.1
    FAIL  slow  tap spread 67.2 ps, limit 20 ps
    PASS  slow  u_lane0 clk_phy 421.3 clk_h 419.2 clk_q 408.8 ps, spread 12.5 ps, limit 15 ps
    PASS  slow  u_lane3 clk_phy 405.1 clk_h 404.1 clk_q 401.8 ps, spread 3.3 ps, limit 15 ps
    FAIL  slow  twelve lane clock pins from 398.1 to 421.3 ps, spread 23.2 ps, limit 20 ps
    FAIL  fast  tap spread 50.1 ps, limit 20 ps
    PASS  fast  twelve lane clock pins from 277.7 to 295.2 ps, spread 17.5 ps, limit 20 ps

The four lane taps stay within 11.5 ps, but the shared tap comes 60 ps early once extracted:
its branch was trimmed to the lanes on the placement estimate, which takes clock wires at M5's
resistance, and the router laid the long folded branch differently. The next trunk trims on
the global-route estimate or holds the trunk to the layers that the estimate assumes.
``scripts/clock_report.tcl`` on the same database at SS: skew 108.6 (pclk) to 281.7 ps (clk_phy),
clk_h insertion 560.3 to 738.8 ps (limit 714), ratio crossings 184.0 and 205.2 ps, close to the
estimates of top-cts-1.

The scan shift through the final netlists of the top and the ECO'd lane
(``scripts/scan_shift_sim.sh lobsterpot_phy``) passed all 40 chains.

After the report scripts were factored (``scripts/report_procs.tcl``), the trunk report's
failing case (``tests/cases/trunk_unbalanced.tcl`` on the database after the tree, run by hand
with the same scripts as ``make -f flow/flow.mk top-trunk-case``) still fails::

    FAIL  slow  tap spread 21.6 ps, limit 20 ps
