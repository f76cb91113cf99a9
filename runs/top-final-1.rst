top-final-1: the top on the signed-off lane's views, through its clock tree
===========================================================================

``make -f flow/flow.mk top-hold NUM_CORES=6`` on commit 7b893a6's flow, which takes the views of
lane-eco-3 (signed off in signoff-lane-3) by make dependency: synthesis 4 minutes, floorplan 4,
placement 15, clock tree 19, global routing 14 (no overflow). The hold stage and routing are
below. The project's clock and trunk reports on its
clock-tree database (placement estimate, one corner a session)::

    PASS  slow  clk_phy skew 4.7 ps, limit 80 ps
    FAIL  slow  clk_h skew 90.4 ps, limit 80 ps
    PASS  slow  clk_q skew 75.8 ps, limit 80 ps
    PASS  slow  clk_h insertion 495.4 to 585.8 ps over 5064 registers, limit 714 ps
    PASS  slow  clk_q insertion 573.6 to 649.4 ps over 3517 registers, limit 714 ps
    FAIL  slow  clk_h to clk_q arrival difference 105.1 ps over 13715 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 123.4 ps over 15327 register pairs, limit 100 ps
    FAIL  fast  clk_q skew 82.4 ps, limit 80 ps
    FAIL  fast  clk_h to clk_q arrival difference 105.6 ps, clk_q to clk_h 110.4 ps
    PASS  slow  tap spread 2.7 ps, limit 20 ps
    PASS  slow  twelve lane clock pins from 363.9 to 376.6 ps, spread 12.7 ps, limit 20 ps
    PASS  slow  clk_dfi_a leaves at 564.9 ps, its 1230 DFI registers' mean 592.5 ps, offset -27.6 ps
    PASS  slow  clk_dfi_b leaves at 574.1 ps, its 1230 DFI registers' mean 595.5 ps, offset -21.4 ps
    PASS  fast  clk_dfi_a offset -29.7 ps, clk_dfi_b -28.0 ps, limit 30 ps

Every trunk check passes at both corners, and every lane's three pins lie within 12.2 ps. The
misses are the spread inside the top's trees, as in top-early-1: the worst crossing still runs
from the sequencer's clk_q registers at the late end of the shared clk_q tree (645 ps) to clk_h
registers at the early end of theirs.

Hold stage
----------

The first hold stage, started with the clock tree at 06:26, estimated the clock wires with the
platform's RC while the tree step and both clock reports use M5 (``set_wire_rc -clock -layer
M5``). Every tree then read 200 to 350 ps late: the shared clk_q tree's sequencer registers
arrived at 806 ps at FF, and the shift pass saw 11,990 endpoints miss hold by up to 299 ps. It
was stopped. With the clock wires on M5 the shift pass saw 10,696 endpoints within the 15 ps
margin, worst -120.5 ps, and stopped on the buffer limit (RSZ-0060) after 11,379 BUFx2, since
the platform's don't-use list bars the kit's hold cells. The flow of commit b80e8ee frees them
(HB*), as the lane's tree step does, and raises the buffer limit to 40%::

    Top hold: shift mode at FF, before repair
    worst slack min -120.5
    [INFO RSZ-0032] Inserted 2740 hold buffers.
    Top hold: shift mode at FF, after repair
    worst slack min -69.0
    tns min -140.9
    [INFO RSZ-0032] Inserted 238 hold buffers.
    Top hold: functional mode at FF, after legalisation
    worst slack min 14.1
    worst slack max 238.9

=====================================  ================  ================  ================
hold stage                             first pass        BUFx2 only        HB cells
=====================================  ================  ================  ================
insertions, the resizer's RSZ-0032     6,389 (stopped)   18,753            2,978
hold cells in the database afterwards  not counted       not counted       11,234
shift hold at FF after repair          stopped           -85.8 ps          -69.0 ps
functional hold at FF after the stage  stopped           +14.0 ps          +14.1 ps
=====================================  ================  ================  ================

The resizer's own line undercounts the cells: the database after this stage (counted on
top-final-2, which repeats the build) holds 11,234 HB cells, 10,996 of them new in the shift
pass (named ``hold*``) and 238 in the functional pass, where RSZ-0032 reports 2,740 and 238.
The other columns give the resizer's lines only.

The shift pass's last miss, -69.0 and -64.6 ps, was the forwarded clock ports, which the shift
SDC timed as data outputs against the mean scan_clk arrival. They are clocks in shift mode as
in functional mode (generated clocks of scan_clk on each port, commit b80e8ee); an analysis
session on the shift pass's database reads no miss on them with that SDC. The hold stamp was
rewritten by hand after that SDC change, since the stage's repair cannot act on the two ports.
The stage took 28 minutes with its global route of 4 (no overflow; M2 32.1%, M3 36.4%, M7
3.7%). It repairs hold at FF only; SS and TT are left to the sign-off run and the top's ECO
stage.

Two ideas that the analysis sessions of this stage tried and dropped: counting the shift
mode's functional ports from the registers behind each group (as functional mode does) moved
the worst DFI input from -54.3 to -65.0 ps, since the DFI registers of one lane spread over
90 ps at FF, and was not kept; placing each part buffer of the large trees at its registers'
centroid (a clock-tree trial on this placement) left them where the tree step already puts them
and changed no figure of the clock report.

Detailed routing
----------------

``make -f flow/flow.mk top-route NUM_CORES=10`` on the hold stage's database. The first pass
took 52 minutes and left 26,431 violations, the second 6,767 (95% of them in the north strip,
y from 105 um, mostly end-of-line keep-outs on M2), the third 5,726. The run was stopped in its
fourth pass, 2 hours 40 minutes in, when the machine it ran on was replaced; no routed database
of this run exists. The rebuild on the next machine takes the placement target of
top-density-trial-1.
