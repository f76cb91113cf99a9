top-padding-trial-1: one site of padding on every top cell
==========================================================

Detailed routing of the top takes about three hours, most of it in the north strip, where the
router works through M2 end-of-line keep-outs between tightly packed cells (top-route-2). A
trial asked whether one site of padding on each side of every cell, in global and in detailed
placement, frees the strip's pin access without spreading the registers as a lower target
density did (top-density-trial-1).

Two builds ran side by side at 6 threads on the lane views of lane-rebuild-2, through the hold
stage: ``make -f flow/flow.mk top-hold`` (the flow as committed, run ``top-final-5``) and the
same with ``TOP_WORK=.../pad1 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1
CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``. The padded build was stopped in its hold stage, once its
clock report was read.

Placement and global routing
----------------------------

``scripts/region_density.tcl`` on each placed database (cell area without the padding, 10 um
bins)::

    flow    north  cells 6637.2 of 12372.5 um2 free (53.6%), worst bin 94.6%, 60 of 155 bins at 60% or more
    flow    west   cells  533.4 of  2942.6 um2 free (18.1%), worst bin 63.4%
    flow    pockets cells 327.7 of  2986.2 um2 free (11.0%), worst bin 65.7%
    padded  north  cells 5986.9 of 12372.5 um2 free (48.4%), worst bin 70.4%,  7 of 155 bins at 60% or more
    padded  west   cells  983.6 of  2942.6 um2 free (33.4%), worst bin 54.5%
    padded  pockets cells 569.9 of  2986.2 um2 free (19.1%), worst bin 48.7%

A session script that sums cell area by unit in the flow's placed strip found the four training
lanes at 3,892 of its 6,637 um2 (24,454 cells), the DFI slices at 1,247, the port buffers at 175
and the rest at 1,322.

Global routing, without overflow in either, took 298 s padded against 614 s. The router's usage
over the die and, from ``scripts/guide_congestion.py``, the strip's share of gcells that use half
of the layer's tracks or more:

=====  ============  ============  ===========  ===========
layer  die, flow     die, padded   strip, flow  strip, padded
=====  ============  ============  ===========  ===========
M2     31.03%        37.83%        51.4%        47.2%
M3     36.29%        43.46%        49.9%        45.8%
M4     29.34%        33.51%        55.3%        49.0%
M5     19.33%        20.72%        22.1%        17.1%
M6     22.54%        22.52%        41.6%        31.2%
M7      1.68%         2.79%         2.8%         2.6%
=====  ============  ============  ===========  ===========

The padded build takes 13% more wire (854,875 against 759,421 um) and puts it into the west
region, whose busy M2 and M3 share doubles to 25 and 27%.

Clock trees
-----------

``scripts/clock_report.tcl`` on each clock-tree database (placement estimate, one corner a
session):

=================================  ==========  ==========
figure at SS                       flow        padded
=================================  ==========  ==========
clk_h skew (limit 80 ps)           63.6        135.8
clk_q skew (limit 80 ps)           75.8        189.6
clk_q insertion, latest (714 ps)   649.4       757.4
clk_h to clk_q crossings (100 ps)  105.1       169.7
clk_q to clk_h crossings (100 ps)  114.1       174.3
=================================  ==========  ==========

The trunk report passes for the flow; padded, ``clk_dfi_b`` leaves 32.3 ps before its DFI
registers' mean (limit 30). As at a target density of 0.50, the registers that leave the strip
take their trees with them, and the tree builder does not balance the far branches. Padding is
not taken: the strip's demand falls by 4 to 10 points, but the clocks lose more than the router
gains. What the strip needs is room that its registers do not leave, for example padding on
the combinational cells alone, which the global placer cannot express (its padding is global),
or moving whole units whose trees go with them.
