lane-eco-2: hold ECO on the routed lane, routed to GDS
=====================================================

Commit 974f8b9, ``make -f flow/flow.mk lane-eco`` at 7 threads on the layout of lane-route-1,
then ``make -f flow/flow.mk lane-eco-abstract`` (views one corner a session) at 4 threads.

The ECO is now two stages. The shift pass (``flow/scripts/lane_eco_shift.tcl``) is the one of
lane-eco-1, whose database and cell list were reused: the script was only split out of the old
``lane_eco.tcl``, and its stage was stamped by hand rather than run again. The functional pass
(``flow/scripts/lane_eco_func.tcl``) repaired hold as before::

    ECO: functional mode, before repair
    worst slack min -4.9
    worst slack max 62.8
    [INFO RSZ-0046] Found 759 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 748 hold buffers.
    ECO: functional mode, after repair
    worst slack min 4.0
    worst slack max 57.0
    ECO: 1091 cells added, resized or moved in both passes

Both runs of lane-eco-1 had stopped in the third pass of detailed routing with DRT-1231 on a pin
that no edit touched. This run clears every signal wire after the incremental global route and
routes the whole lane again from the global routes::

    ECO: 2171 nets rerouted
    ECO: wires of 27814 more signal nets cleared

Detailed routing took 83 minutes at 7 threads (lane-route-1: 61 minutes at 8) and ended clean::

    [INFO DRT-0199]   Number of violations = 7117.
    [INFO DRT-0199]   Number of violations = 648.
    [INFO DRT-0199]   Number of violations = 405.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:05:05, elapsed time = 01:22:53, memory = 9620.58 (MB), peak = 11328.58 (MB)

The stage's script stopped after the GDS was written, with an error of its own wrapper: the
wrapper's file had been edited while it ran, and bash reads a script as it goes. The products
were complete, the stage was stamped by hand, and the wrapper is now replaced by renaming a new
file over it, which a running bash does not see.

The views of the ECO'd lane differ from those of lane-route-1 in timing and in one obstruction
edge (x = 0.169 um in place of 0.205 on every layer, from a cell the legaliser moved). The top of
top-route-2 was placed and routed with the lane-route-1 views and merges this lane's GDS.

The sign-off of this layout is signoff-lane-2.

Clock figures of the ECO'd lane (``make -f flow/flow.mk lane-clocks`` with the eco variant's
6_final.odb and 6_final.spef, one corner a session), at SS::

    PASS  slow  clk_phy skew 28.4 ps, limit 80 ps
    PASS  slow  clk_h skew 35.9 ps, limit 80 ps
    PASS  slow  clk_q insertion 214.7 to 237.6 ps over 3012 registers, lane tree budget 250 ps
    PASS  slow  clk_q to clk_h arrival difference 55.8 ps over 3672 register pairs, lane tree budget 60 ps
    PASS  slow  u_rd_path/u_fifo/u_write_gray_sync Gray spread 66.2 ps over 5 bits, limit 300 ps

Across the domains at SS: skew 22.9 to 35.9 ps, insertion 162.0 to 237.6 ps, ratio crossings up
to 55.8 ps; at FF skew 19.2 to 29.6 ps and crossings up to 34.7 ps.

The scan shift through the ECO'd lane's final netlist (``scripts/scan_shift_sim.sh byte_lane``
with the chains report of the placed lane and ``eco/6_final.v``) passed all 8 chains, 1,073
shift cycles, with no chain cell resized since the report.
