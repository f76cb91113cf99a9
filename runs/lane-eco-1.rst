lane-eco-1: hold ECO on the routed lane
=======================================

Commit 3dd3a45, ``make -f flow/flow.mk lane-eco`` at 6 threads on the layout of lane-route-1:
``flow/scripts/lane_eco.tcl`` in shift mode, then in func mode, each in a session of its own
with the routed SPEF read for each corner, then the incremental route and ORFS's final report
and GDS in the ``eco`` variant.

The shift-mode misses of signoff-lane-1 were a clock fault more than a hold fault. The tree
builder had taken the strobe mux's clk_phy input (``u_rdqs_mux/u_mux/A1``) for a sink and hung
ten buffers before it (``delaybuf_0`` to ``delaybuf_7``, ``clkbuf_0_clk_phy``,
``clkbuf_1_0__f_clk_phy``) to match the register tree. That input carries a clock only in test
mode, where it put the strobe-domain flops 175 ps behind the mean arrival. Hold buffers alone
could not mend that: ``scan_in[7]`` to ``storage[1][92]/SI`` needed 208 ps at SS and had 178 ps
of setup slack in func mode. The ECO feeds the mux from the clk_phy port and removes the ten
cells, which in func mode changes nothing, since test_mode low cuts that leg. That alone took
the shift hold from -208 to -16.6 ps.

Hold was then repaired with a 5 ps margin in shift mode (342 buffers) and a 4 ps margin in func
mode (748 buffers), 1,091 cells added, resized or moved and 2,171 nets rerouted. Figures in the
ECO sessions (both corners, routed SPEF; new nets on wire-load estimates)::

    ECO: shift mode, after repair
    worst slack min 5.0
    worst slack max 761.0

Two traps shaped the script. A second SDC cannot follow the first in one session, because
OpenSTA can neither replace nor unset an input delay with a reference pin, so each mode has its
own session and the shift pass hands its database to the func pass. Running extraction in the
ECO session rewrote every wire in the database, after which the router found 413,000 violations
on untouched nets, so the sessions read the routed SPEF instead.

The flow's hold margin was 0.015, read in the libraries' unit, which is ps here, so the tree
step had repaired hold with no margin and extraction left -5 ps. ``HOLD_SLACK_MARGIN`` is now
15 for the next build of both levels; this layout still comes from the old setting.

The root cause of the strobe-mux buffers sits in the clock step. A rebuild of the lane will
bring them back unless the tree builder is kept off that pin, which the next pass does in
``pre_cts.tcl``; until then the ECO removes them.

The first run stopped in the third pass of detailed routing, after 1,356 and then 349
violations, on the trap the sign-off notes describe::

    [ERROR DRT-1231] Pin u_wr_path/u_coarse_delay/slot_data\[7\]\[89\]$_DFFE_PP_/D does not have access point

That net was not touched by the ECO; the legalised cells beside it cover its access points. The
script was changed to destroy the wire of the net named in such an error and route again, and
a second run reached the same point (1,356, then 800 and 351 violations) and stopped on the same
pin. The router hands Tcl only the message ID, so the script could not read the pin's name and
failed as it should, and that retry is taken out of the script again::

    [ERROR DRT-1231] Pin u_wr_path/u_coarse_delay/slot_data\[7\]\[89\]$_DFFE_PP_/D does not have access point
    ECO: FAIL detailed route: DRT-1231

The next run destroys every signal wire on DRT-1231 and routes again from the kept guides, which
the sign-off notes report as 20 minutes with slack within 7 ps. The ECO has no sign-off figures
yet, and the lane's sign-off configuration still names the layout of lane-route-1.
