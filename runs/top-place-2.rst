top-place-2: top with the reworked training lanes
=================================================

Commit 4a8ccb1 (RTL), flow of commit 11e1fd8 with a typical view added, the lane views of
lane-place-2 (68.04 x 103.14 um), ``make -f flow/flow.mk top-place top-check`` at 8 threads:
synthesis 6 min, floorplan 1 min, placement 4 min 19 s.

The top's own logic synthesized to 45,026 cells (training 26,491 of them, from 47,233), under
the 48,000 logic cells of the size check but still near three times the plan's 16,000. After
placement 44,428 standard cells (6,571 um2) fill 27.4% of the free core. The die is 433.8 x 144.7
um (3.00:1): the lane row sets the width, and the north strip of 35 um holds 4,729 um2 of lane
slices against 13,548 um2 of room.

Worst slack per clock after detailed placement, ideal clocks::

    clock        setup (slow)  hold (fast)
    clk_phy             355.5         13.6
    pclk               3893.5         -0.4
    rdqs_div0..3        188.4        427.9
    clk_h_l0            566.8         -4.5
    clk_q_l0            902.5         -0.2
    clk_h_l3            524.2         -0.0
    clk_h               571.7         -8.3
    clk_q               138.1         13.5

The check script passed: 3,240 pins on their edges, four lanes in a row along the south edge
with each capture log east of its lane, nine macros upright with keep-outs, clock and test pins at
the southwest corner, 7,972 scan flops, nothing above M7. Not checked yet: scan chains (swapped,
not stitched), the clock trunk and trees, routing, and timing through the lanes' internal paths,
which their views leave out.

================================  ===============  ===============
figure                            top-place-1      top-place-2
================================  ===============  ===============
top cells of its own, synthesis   64,777           45,026
training cells                    47,233           26,491
die                               421.4 x 139.9    433.8 x 144.7
worst setup at SS                 +64.9 ps         +138.1 ps
worst hold at FF, before tree     -10.8 ps         -8.3 ps
================================  ===============  ===============
