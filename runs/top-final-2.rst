top-final-2: the top rebuilt on the rebuilt lane's views
=========================================================

The machine that held top-final-1 was replaced during its detailed routing. The top was built
again from commit 9575223 (placement target 0.62, the flow of top-final-1 with the hold stage of
b80e8ee) on the views of lane-rebuild-1, at 12 threads: ``make -f flow/flow.mk top-hold``, then
``make -f flow/flow.mk top-final``, started by make dependency on the lane's final views. Stage
times, from ``flow/scripts/stage.sh``:

==============================  ==========
stage                           time
==============================  ==========
synthesis                       3 min 24 s
floorplan                       3 min 16 s
placement                       15 min 36 s
clock tree                      19 min 11 s
global routing                  11 min 19 s
hold stage                      16 min 41 s
==============================  ==========

The build repeats top-final-1 wherever that record gives a figure. The project's clock report on
the clock-tree database (placement estimate, one corner a session)::

    PASS  slow  clk_phy skew 4.7 ps, limit 80 ps
    PASS  slow  clk_h insertion 495.4 to 585.8 ps over 5064 registers, limit 714 ps
    FAIL  slow  clk_h skew 90.4 ps, limit 80 ps
    PASS  slow  clk_q insertion 573.6 to 649.4 ps over 3517 registers, limit 714 ps
    PASS  slow  clk_q skew 75.8 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 105.1 ps over 13715 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 123.4 ps over 15327 register pairs, limit 100 ps
    PASS  fast  clk_h skew 48.1 ps, limit 80 ps
    FAIL  fast  clk_q skew 82.4 ps, limit 80 ps
    FAIL  fast  clk_h to clk_q arrival difference 105.6 ps over 13715 register pairs, limit 100 ps
    FAIL  fast  clk_q to clk_h arrival difference 110.4 ps over 15327 register pairs, limit 100 ps

and the trunk report, which passes at both corners: tap spread 2.7 ps at SS and 3.0 ps at FF,
each lane's three pins within 12.2 ps, the twelve within 12.7 ps at SS and 9.0 ps at FF, the
forwarded clocks 21.4 to 29.7 ps before their DFI registers' mean (limit 30 ps).

The hold stage's shift pass ended at -7.3 ps on one endpoint (-120.5 ps before; top-final-1's
pass ended at -69.0 ps on the forwarded clock ports, which the shift SDC of b80e8ee now times as
clocks), its functional pass at +14.1 ps at FF after legalisation, setup +238.9 ps at FF. The
resizer's lines report 2,740 and 238 inserted hold buffers, but the database afterwards holds
11,234 HB cells, where the clock-tree and setup databases hold none: 10,996 new cells of the
shift pass (``objects/.../top_hold_shift.txt``, every one named ``hold*``) and 238 of the
functional pass. Of the 11,234, 6,356 drive a scan-in pin, 1,776 a D pin and 27 another hold
cell (a session on ``5_1_grt.odb``). Global routing after the stage, without overflow::

    M2              536931        172318           32.09%             0 /  0 /  0
    M3              787204        286673           36.42%             0 /  0 /  0
    M4              882829        271121           30.71%             0 /  0 /  0
    M5              929457        207046           22.28%             0 /  0 /  0
    M6              981542        239838           24.43%             0 /  0 /  0
    M7             1387402         50910            3.67%             0 /  0 /  0

Detailed routing and the strip's hot squares
--------------------------------------------

``make -f flow/flow.mk top-final`` at 12 threads. The first pass took 37 minutes and left
26,431 violations, the second 56 minutes and 6,767: the same counts as top-final-1 at 10
threads. ``scripts/drc_regions.py`` on the second pass's report (``5_route_drc.rpt-1.rpt``)::

    north    6434 (95.1%)  layers: M2 3071, M3 1527, M4 1298, V3 202, M5 162, V4 108, M6 36, ...
    north  types: Lef58EolKeepOut 3184, Metal Spacing 1006, Short 794, Lef58SpacingEndOfLine 751, ...
    west      125 ( 1.8%)
    south     208 ( 3.1%)
    square x 340-360 um, y 120-140 um: 1036
    square x 260-280 um, y 120-140 um: 645
    square x 40-60 um, y 120-140 um: 520
    square x 280-300 um, y 120-140 um: 492
    square x 160-180 um, y 120-140 um: 445

A session on the database after the hold stage counted the cells of those squares (cell area
against the square's 400 um2, the largest modules and masters)::

    x 340-360: 2468 cells, 313.0 um2 (78%)  u_training/u_lane3 1428, g_slice[3].u_dfi_pipe 648  HB4 651, AO21 275
    x 260-280: 2195 cells, 287.5 um2 (72%)  u_training/u_lane2 1538, g_slice[2].u_dfi_pipe 343  HB4 446, AO21 205
    x 160-180: 2277 cells, 309.4 um2 (77%)  u_training/u_lane1 1273, g_slice[1].u_dfi_pipe 502  HB4 575, SDFH 266
    x 200-220: 1859 cells, 256.5 um2 (64%)  u_training/u_lane1 1603                              AND2 274, HB4 187
    x  40-60:  1646 cells, 203.1 um2 (51%)  u_training/u_lane0 1029, g_slice[0].u_dfi_pipe 341  HB4 348, AO21 174

Each hot square is a training lane's compare logic beside its DFI slice, and the most common
cell in four of the five is the hold stage's HB4 (0.102 um2 each): 2,207 HB4 sit in these five
squares, and without them the squares would hold 42 to 63% of their area instead of 51 to 78%
(the square with the most violations from 62% to 78%).

Most of the stage's cells repair shift mode on scan-in pins (6,356). The chains are stitched
tree after tree (a tree being all that one divider set's gate clocks), so a link joins two
flops of one tree, but a direct
link from one flop's output to the next one's scan input has little delay to set against the
skew between the two flops' leaves and the stage's 15 ps margin. The strip's worst congestion
in this pass is thus made after placement, by the shift-mode hold repair.

A session as the shift pass opens it (FF alone, the shift Liberty of the clock gates, clock wires
at M5, placement estimate) read the hold slack of every scan-in pin on the database before the
stage (``5_1_grt_setup.odb``): of 8,903 timed pins, 1 is below -60 ps, 3 between -60 and -30,
79 between -30 and -15, 1,695 between -15 and 0, 4,490 between 0 and 15 ps and 2,635 at 15 ps
or more. Most of the 6,356 scan-in hold cells thus go to links that already meet hold on the
estimate and lie within the stage's 15 ps margin, which stands for the difference between the
placement estimate and extraction. That difference for scan links, which are short local wires,
can be measured on the routed top (estimate against extracted slack on the same pins); a shift
margin set from it, with the routed top's ECO pass repairing what extraction shows, would take
most of these cells out of the strip. Chains ordered leaf by leaf were not tried.

The same comparison on the routed lane (lane-rebuild-1's ECO'd database, shift SDC, FF, 6,115
scan-in pins; extracted slack minus the placement estimate's on each pin)::

    quantile 0.001: -12.2 ps    0.01: -5.8 ps    0.05: -3.9 ps    0.5: -0.4 ps
    quantile 0.95:   +2.3 ps    0.99: +3.8 ps    min -20.9 ps     max +7.0 ps

On the lane a 6 ps margin covers 99% of the scan links and 15 ps all but about 0.05%. The top's
own figure waits for its routed database.

A shift pass with a 6 ps margin (the stage's script as committed, ``HOLD_SLACK_MARGIN=6`` on
the command line, shift pass alone, at 3 threads into a scratch work folder, on the same
``5_1_grt_setup.odb``)::

    [INFO RSZ-0032] Inserted 6566 hold buffers.
    Top hold: shift mode at FF, after repair
    worst slack min 6.0

It added 6,566 HB cells (area +1.5%) against the 15 ps pass's 10,996 (+2.6%), 2,778 of them on
scan-in pins against 6,356, and left no endpoint under its margin, where the 15 ps pass ended at
-7.3 ps. Its functional pass, legalisation and routing were not run, so its effect on the hot
squares and on the router is not measured.

Detailed routing's third pass left 5,726 violations, as in top-final-1. The later passes, at
12 threads, left 739, 289, 119, 50, 29, 23, 23, 14 and 14 (passes 4 to 12, about 3 hours 45
minutes from the first pass's start). From the eighth pass on, every violation left lies in the
one 20-um square over training lane 3 (x 340 to 360 um, y 120 to 140 um) that held 1,036 after
the second pass: 23 after pass 9 and 14 after pass 12, on M2 to M5, mostly end-of-line
keep-outs. The run was still going when this record was written; if the session's end stops it,
no routed database of this build exists either.

