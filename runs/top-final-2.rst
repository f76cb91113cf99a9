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

The hold stage inserted 2,740 hold cells in its shift pass (worst -120.5 ps before, -7.3 ps
after, on one endpoint; top-final-1's pass ended at -69.0 ps on the forwarded clock ports, which
the shift SDC of b80e8ee now times as clocks) and 238 in its functional pass (+14.1 ps at FF
after legalisation, setup +238.9 ps at FF). Global routing after the stage, without overflow::

    M2              536931        172318           32.09%             0 /  0 /  0
    M3              787204        286673           36.42%             0 /  0 /  0
    M4              882829        271121           30.71%             0 /  0 /  0
    M5              929457        207046           22.28%             0 /  0 /  0
    M6              981542        239838           24.43%             0 /  0 /  0
    M7             1387402         50910            3.67%             0 /  0 /  0
