top-place-3: top at the final RTL of this pass
==============================================

Commit 3da8289 (RTL, twelve-half training queues and the tracking baseline rule), flow of commit
de7a7ce, the lane views of lane-place-2, ``make -f flow/flow.mk top-place top-check`` at 6
threads while other runs shared the machine: 26 min in all.

The deeper training queues cost about 900 cells a lane. The top's own logic now synthesizes
to 48,872 cells, of which 4,263 are buffers and ties, so 44,609 count against the 48,000 of
the size check. After placement 48,296 standard cells (7,226 um2) fill 30.1% of the free core
of a 434.2 x 144.7 um die.

Worst slack per clock after detailed placement, ideal clocks::

    clock        setup (slow)  hold (fast)
    clk_phy             355.5         13.6
    rdqs_div0..3        188.4        427.9
    clk_h_l1            761.3         -5.9
    clk_h               576.4         -5.5
    clk_q               116.1         13.6
    pclk               3979.7          2.3

The check script passed with 9,044 scan flops. As in top-place-2, the lanes' internal paths
are not in this timing; the views of the placed lane stand for them.

================================  ===============  ===============
figure                            top-place-2      top-place-3
================================  ===============  ===============
top cells of its own, synthesis   45,026           48,872
placed standard cells             44,428           48,296
worst setup at SS                 +138.1 ps        +116.1 ps
worst hold at FF, before tree     -8.3 ps          -5.9 ps
================================  ===============  ===============
