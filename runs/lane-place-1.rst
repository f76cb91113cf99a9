lane-place-1: first placement of the byte lane
==============================================

Commit 51b42d6 minus its last change (FIFO_DEPTH 8), ``make -f flow/flow.mk lane-place`` at 8
threads, timing read after detailed placement at SS with ideal clocks.

The lane synthesized to 21,716 cells and placed at 57% of the core (64.8 x 98.3 um). Setup
closed on every clock except clk_phy, which missed by 36 ps on 64 endpoints::

    750.0  750.0 ^ input external delay
    756.9 ^ cfg_rd_lat[1] (in)
    ...
    917.6 ^ u_rd_path/u_schedule/tap[58]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    -36.3   slack (VIOLATED)

    clk_phy failing_endpoints 64 tns -1585.412029

The read latency leaves a clk_q register in the top and is decoded into the 64 taps of the
read schedule within one clk_phy period, behind a 750 ps port budget. We register the latency
on clk_phy first and decode from that register (commit 51b42d6); the port then ends at one
flop. The constraints also took the lane's dfi and cfg input budget from 750 to 400 ps, which
is what the top's register stage right above the lane needs.

The cell count set the FIFO depth: at about 500 cells for each two entries, depth 16 is the
legal value nearest to the 26,000 cells of the plan (commit 2d7e2fa).

=============================  ============  ============
figure                         lane-place-1  lane-place-2
=============================  ============  ============
clk_phy setup at SS            -36.3 ps      +247.8 ps
clk_phy failing endpoints      64            0
cells placed                   21,101        23,231
=============================  ============  ============
