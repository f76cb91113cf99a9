crossing-report-1: ratio crossings of the flat top with its four lanes
======================================================================

``make -f flow/flow.mk crossing-report`` (``scripts/crossing_report.tcl``, 2 threads a session)
on the netlist and SPEF of top-route-2 with the signed-off lane (lane-eco-3). The first session
times the lane alone on its own SDC, then one flat session runs for each corner. The old top
predates the lanes' ``clk_rst_n`` input and leaves it unconnected in all four lanes; it links,
with 32 warnings of that kind. The run took 27 minutes (lane 35 s, SS 12 minutes, FF 15) on a
machine at a load of about 10.

Neither SDC has a multicycle path or a false path between ratio clocks, and every one of the
8,438 endpoints that another ratio domain reaches is timed at setup and hold. All lanes cross
within the 100 ps budget (worst 69 ps), and so do the top-into-lane groups (59 ps) and the
lane-into-top groups (70 ps). The misses are the first pass's own clk_h and clk_q crossings in
the top, on its unbalanced trees, and a few ps of hold at FF that depend on the lane pins'
spread::

    PASS  slow  0 of 13 false paths and 0 clock groups in .../lobsterpot_phy.func.sdc and the lanes' capture FIFO exceptions lie between ratio clocks
    PASS  slow  all 8438 endpoints that a register of another ratio domain reaches are timed at setup and hold
    FAIL  slow  clk_h to clk_q in the top, 1315 endpoints: setup 585.5 ps, hold 68.1 ps, arrival difference 184.0 ps over 13843 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h in the top, 2875 endpoints: setup 585.8 ps, hold -77.0 ps, arrival difference 205.2 ps over 16133 register pairs, limit 100 ps
    FAIL  fast  clk_h to clk_phy inside u_lane0, hold slack -3.8 ps at u_lane0/u_wr_path/u_fine_delay/above_beats[110]$_DFF_P_/D
    FAIL  fast  clk_q to clk_phy top into u_lane0, hold slack -4.8 ps at u_lane0/u_rd_path/u_schedule/drain$_SDFF_PN0_/D

==============================  ===============  ===============  ==================
group                           SS difference    FF difference    worst hold SS / FF
==============================  ===============  ===============  ==================
inside the lanes, worst         68.9 ps          43.4 ps          32.4 / -3.8 ps
top into the lanes, worst       53.9 ps          57.8 ps          22.1 / -4.8 ps
lanes into the top, worst       69.5 ps          37.6 ps          177.2 / 72.8 ps
in the top, clk_q to clk_h      205.2 ps         138.6 ps         -77.0 / -85.6 ps
==============================  ===============  ===============  ==================

``make -f flow/flow.mk crossing-report-case`` passes: the report fails at SS on a top whose lane
3 clk_h gate takes 300 ps, and on a top SDC with a false path from lane 1's clk_q registers to
clk_h (``tests/cases/lobsterpot_phy_ratio_false_path.sdc``)::

    FAIL  slow  clk_phy to clk_h inside u_lane3, 162 endpoints: setup 830.9 ps, hold -228.7 ps, arrival difference 267.9 ps over 162 register pairs, limit 100 ps
    FAIL  slow  set_false_path at lobsterpot_phy_ratio_false_path.sdc line 6 is declared from clk_q to clk_h
    FAIL  slow  clk_q to clk_h inside u_lane1, 188 of 188 endpoints that clk_q registers reach are not timed at setup

Not checked here: the second pass's top, which is not yet routed, and the listing of multicycle
paths on a project SDC, since neither SDC has one (it was tried on a scratch SDC only). The
refactored ``scripts/flat_timing.tcl``, which now loads the flat design through
``scripts/flat_design.tcl`` as the report does, gave the same 488 lines as before on this data.
