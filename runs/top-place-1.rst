top-place-1: first placement of the top
=======================================

Commit 53ad458 to 374f412 (RTL), flow of commit 11e1fd8 with the lane views of lane-place-1
(a 64.8 x 98.3 um lane), ``make -f flow/flow.mk top-place`` at 8 threads: synthesis 5 min 6 s,
floorplan and placement 17 min 12 s.

The top's own logic synthesized to 64,777 cells (7,940 um2), four times the 16,000 of the plan
and above the 48,000 logic cells that the size check allows for the top. The four training
lanes were 10,550 to 10,863 cells each: an eight-half ring read at four phases through 8:1
selects for the compare and again for write insertion, and a popcount over 32 beats per pin
and DFI cycle. The floorplan script gave a die of 421.4 x 139.9 um (3.01:1), with a 47.3 um west
region and a 35 um north strip.

Every clock met setup at SS after placement (lowest clk_q at +64.9 ps). Hold at FF before the
tree was -9.3 to -10.8 ps on the lane-slice clk_h clocks. The macro placer of the stock flow
fails (MPL-0065) when every macro is already fixed, so the flow skips it in that case.

The training lane was reworked (commit 4a8ccb1): the pattern halves sit in four banks whose
fronts always hold the next four halves, and read words are compared a pair of phases per clk_h
cycle. See top-place-2.
