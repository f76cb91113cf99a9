top-final-1: the top on the signed-off lane's views, through its clock tree
===========================================================================

``make -f flow/flow.mk top-hold NUM_CORES=6`` on commit 7b893a6's flow, which takes the views of
lane-eco-3 (signed off in signoff-lane-3) by make dependency: synthesis 4 minutes, floorplan 4,
placement 15, clock tree 19. The run goes on into global routing and the hold stage after this
record; those stages are not recorded here. The project's clock and trunk reports on its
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
