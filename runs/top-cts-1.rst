top-cts-1: fixed loads on the divider gates, and the top's hold at FF alone
==========================================================================

Commit 8c3032a and the changes to ``flow/scripts/top_post_cts.tcl`` committed with this record,
ORFS at 8 threads, lane views of lane-route-1: synthesis, floorplan, placement, the clock step
with the hand-placed trunk and global routing, then ``scripts/trunk_report.tcl`` and
``scripts/clock_report.tcl`` on the database after the tree (placement-estimated parasitics,
one corner a session) and the new hold stage (``flow/scripts/top_eco_hold.tcl``).

Divider gates
-------------

In top-route-1 each lane's clk_h pin saw its clock 98 ps after its clk_phy pin at SS, because
the three gates of a set drove their lane pin together with register trees of very different
size. Each gate of a lane's set now drives two buffers beside it, a BUFx4f to its lane pin and
a BUFx12f to its register tree, the same cells at every gate. The first build gave the clk_phy
gates, which have no register below them, only the lane buffer, and their pins came 22 ps early::

    FAIL  slow  u_lane0 clk_phy 367.5 clk_h 389.5 clk_q 380.2 ps, spread 22.0 ps, limit 15 ps
    FAIL  slow  twelve lane clock pins from 360.7 to 389.5 ps, spread 28.8 ps, limit 20 ps

Those gates now carry the BUFx12f as a dummy load with its output open, as the tree builder's
own dummy loads are (marked do-not-touch after its supplies are connected, since global_connect
skips a do-not-touch cell; the first try left the cell unconnected and was rebuilt)::

    PASS  slow  tap spread 3.0 ps, limit 20 ps
    PASS  slow  u_lane0 clk_phy 388.5 clk_h 389.5 clk_q 380.2 ps, spread 9.3 ps, limit 15 ps
    PASS  slow  u_lane1 clk_phy 381.1 clk_h 383.2 clk_q 379.8 ps, spread 3.4 ps, limit 15 ps
    PASS  slow  u_lane2 clk_phy 385.5 clk_h 388.0 clk_q 379.7 ps, spread 8.3 ps, limit 15 ps
    PASS  slow  u_lane3 clk_phy 384.3 clk_h 385.7 clk_q 382.5 ps, spread 3.2 ps, limit 15 ps
    PASS  slow  twelve lane clock pins from 379.7 to 389.5 ps, spread 9.8 ps, limit 20 ps
    PASS  fast  twelve lane clock pins from 261.0 to 267.5 ps, spread 6.5 ps, limit 20 ps

The register trees below the gates improved with the same change but still miss their
budgets (``scripts/clock_report.tcl``, slow corner, same database)::

    FAIL  slow  clk_h insertion 544.1 to 744.8 ps over 5201 registers, limit 714 ps
    FAIL  slow  clk_h skew 200.7 ps, limit 80 ps
    FAIL  slow  clk_q skew 239.9 ps, limit 80 ps
    FAIL  slow  clk_phy skew 251.1 ps, limit 80 ps
    FAIL  slow  clk_q to clk_h arrival difference 193.2 ps over 16133 register pairs, limit 100 ps

against 718 to 913 ps of clk_h insertion and 264 ps of crossing difference in top-route-1. The
tree builder builds each gate's tree on its own (``-clk_nets``), so trees of one domain end at
different depths: the shared clk_h tree got five delay buffers before its first branch and
reached its flops at 661 ps, lane 1's clk_h tree at 470 ps (report below). Balancing the trees
against each other is not done yet.

Hold at FF alone
----------------

The hold stage runs after global routing with the fast corner alone. Its shift pass found 211
endpoints from -239.6 ps and closed them with 312 buffers::

    Top hold: shift mode at FF, before repair
    worst slack min -239.6
    tns min -2776.4
    Top hold: shift mode at FF, after repair
    worst slack min 15.0

The functional pass then found 10,489 endpoints under the 15 ps margin, from -230.5 ps
(-156,805 ps in all). A read of the 5,111 that miss 0 (a script of the session, not kept in
the repository) puts them on the skew between the trees: 2,716 are D pins, mostly inside one
lane's clk_q tree or from clk_q to clk_h of a lane, and 2,003 are SI pins of scan chains, whose
checks stand in functional mode too. The worst, launched in lane 1's clk_h tree and captured in
the shared one::

     7.2  470.7 ^ u_training/u_lane1/log_issued$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    17.5  661.3 ^ u_training/u_log_read/captured$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
          -132.5   slack (VIOLATED)

The shift pass saw few of the SI misses because the shift SDC holds the clock gates' test
enable at 1, and an ICG held so passes no rising edge in OpenSTA, so the registers behind the
gates are not timed there; sign-off times them.

The repair of the functional pass was stopped after 6,389 buffers, with the worst endpoint
still at -216 ps, since buffering the skew away would have added some 10,000 cells to the top.
This build repairs hold in shift mode only (``TOP_HOLD_MODES=shift``) and leaves functional hold
to the balanced trees of the next pass; the sign-off run of the top shows the misses.

The same functional session read -115.7 ps of setup at FF, from the input port ``scan_in[35]``,
which the SDC times on clk_q with 300 ps, to ``u_lane3/scan_in[3]``, whose chain inside the lane
runs on clk_phy; the last net alone takes 136.6 ps to reach lane 3.

A trial of the tree builder's ``-balance_levels`` on the same placement (a scratch copy of the
flow with that flag added to ``CTS_ARGS``, not committed) gave the same tree to the picosecond:
every insertion, skew and crossing figure above came out unchanged. The likely reason is that
each gate's net is a tree of its own in the ``-clk_nets`` list, which leaves the flag no gated
levels to balance inside one tree.
