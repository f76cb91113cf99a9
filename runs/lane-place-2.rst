lane-place-2: byte lane at FIFO_DEPTH 16
========================================

Commit 2d7e2fa (RTL), flow of commit 11e1fd8, ``make -f flow/flow.mk lane-place lane-check``
at 8 threads: synthesis 83 s, floorplan 112 s, placement 317 s. The same run at 2 threads gave
identical slack.

Synthesis gave 23,887 cells (3,404.8 um2): 6,133 flops, of which 31 keep an asynchronous clear
(the FIFO write pointer and the reset synchronisers), 1,812 buffers, 4,505 inverters and 28
clock gates. The floorplan script sized the core from the synthesized area plus the scan swap
(444.8 um2) at 58%, giving a die of 68.04 x 103.14 um. 6,102 flops were swapped to SDFH.

After detailed placement, 23,231 cells fill 57.1% of the free core. Worst slack per clock, with
ideal clocks and before hold repair::

    clock        setup (slow)  hold (fast)
    clk_phy             247.8          9.9
    clk_h               627.5         13.6
    clk_q               106.2         -2.3
    rdqs_div            365.2         11.5

The check script passed every item (utilization, outline, pin edges, clock pins together at the
middle of the north edge, scan flops, layers up to M5) and failed, as it must, on the test case
that moves rdqs_div to the north edge. Not checked yet: scan chains (swapped, not stitched),
clock trees, routing.
