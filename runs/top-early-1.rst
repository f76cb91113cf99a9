top-early-1: the top with the new RTL, port buffers and the new clock step, to global routing
===========================================================================================

``make -f flow/flow.mk top-grt TOP_LANE_STAGE=early LANE_ABSTRACT_SOURCE=4_cts`` at 6 threads:
the RTL of b81d385 and 8102482 (review cases 5 and 6, the LFSR with one state), the lane views
written from the lane's clock-tree database of lane-route-2 (so the lane clock pins load the
top as the built lane tree does), then the project's clock and trunk reports on the top's
clock-tree database (placement estimate, one corner a session). These views serve trials of
the floorplan and the clock tree only; the layout that is signed off takes the lane's final
views by make dependency.

Floorplan and placement
-----------------------

Every port now has a buffer (3,210 BUFx2, 1,625 on inputs and 1,585 on outputs), and the lanes
stand on a band of rows 1.08 um deep, under their 2.16 um halo, for the south ports' buffers.
The die is 435.726 x 147.960 um (64,470 um2, goal 64,500), the lane 68.58 x 103.14 um. Placement
ended at 70% of the core with the macros (42,534 um2 in all).

Global routing, against top-route-2 (both without overflow)::

    layer   top-route-2   top-early-1
    M2      33.26%        30.17%
    M3      36.72%        35.87%
    M4      30.08%        28.97%
    M5      19.79%        19.11%
    M6      21.25%        22.48%
    M7       1.64%         1.43%

The north strip keeps its layout; M7 stays nearly unused, and the strip's own demand was not
measured by region in this run.

Clock step
----------

The first build with every tree aimed at its lanes' mean (clk_h 127 ps after the lane pins,
clk_q 175 ps) met the skew limits at SS and the trunk checks, but not the top's own crossings,
since the two domains' targets lay 56 ps apart before their spread::

    PASS  slow  clk_phy skew 2.2 ps, limit 80 ps
    PASS  slow  clk_h skew 78.7 ps, limit 80 ps
    PASS  slow  clk_q skew 79.8 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 111.4 ps over 13715 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 164.3 ps over 15327 register pairs, limit 100 ps
    FAIL  fast  clk_q skew 87.9 ps, limit 80 ps
    PASS  slow  twelve lane clock pins from 349.4 to 364.7 ps, spread 15.3 ps, limit 20 ps
    PASS  slow  clk_dfi_a leaves at 561.1 ps, its 1230 DFI registers' mean 588.1 ps, offset -27.0 ps
    PASS  slow  clk_dfi_b leaves at 560.2 ps, its 1230 DFI registers' mean 589.4 ps, offset -29.2 ps

The worst crossing runs from the sequencer's clk_q registers at the late end of the shared clk_q
tree (646 ps) to its clk_h registers at the early end of the shared clk_h tree (482 ps).

A second clock step aimed the clk_h and clk_q trees 20 ps towards each other inside the lanes'
windows (147 and 155 ps after the pins). The crossings came closer, but the chains at the tree
heads lifted the late ends of the trees with them, and skew grew::

    SS                                  on the means    20 ps towards each other
    clk_h skew                          78.7 ps         98.7 ps
    clk_q skew                          79.8 ps         100.3 ps
    clk_h to clk_q arrival difference   111.4 ps        93.3 ps
    clk_q to clk_h arrival difference   164.3 ps        140.0 ps
    FF clk_q skew                       87.9 ps         102.4 ps

The flow keeps the means. What is left is the spread inside the trees that the tree builder
makes: leaves of one tree end up to 50 ps apart, and the latest leaves cannot be made earlier by
chains. A trial on the placement of top-route-2 with the tree builder's clusters at 20 um and 16
sinks (``CTS_CLUSTER_DIAMETER``, ``CTS_CLUSTER_SIZE``) left clk_q at 514 to 659 ps in the step's
measure, no better; it is not kept.

The functional-mode scan port paths of the lanes' chains missed setup by up to 212 ps after the
tree, timed on the shared clk_q; they are now timed on their chain's clock.
