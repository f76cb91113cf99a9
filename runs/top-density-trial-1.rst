top-density-trial-1: the north strip's density at two placement targets
=========================================================================

Two top builds side by side, each at 3 threads, through global routing, on the flow of the
commit before this record and the placed lane's views (``make -f flow/flow.mk top-grt
TOP_LANE_STAGE=early TOP_WORK=build/trial/NAME PLACE_DENSITY=D NUM_CORES=3``): ``d62`` with the
placement target of the flow then (0.62) and ``d50`` with 0.50. Nothing else differs. Synthesis
took 3 minutes, floorplan 2.5, placement 13, the clock step 20 and global routing 20 to 23.

The placed lane's views carry the lane's clock pins unbuffered (clk_phy 390 fF in the slow
view), so the top's trees read 950 to 1,280 ps at SS in both trials and their setup figures
after the tree (clk_phy -95.3 and -92.6 ps) say nothing of the layout that is signed off, which
takes the lane's final views. The trials judge the strip's room only.

Density by region
-----------------

``scripts/region_density.tcl`` (``make -f flow/flow.mk top-density``) on each placed
database, 10 um bins, the free area being the rows outside the macros and their halos::

    d62  north    cells 6614.3 of 12372.5 um2 free (53.5%), 13.04 pins/um2, worst bin 96.0%, 59 of 155 bins at 60% or more
    d62  west     cells  550.5 of  2942.6 um2 free (18.7%),  4.18 pins/um2, worst bin 64.1%,  5 of 34 bins at 60% or more
    d62  pockets  cells  332.7 of  2986.2 um2 free (11.1%),  2.69 pins/um2, worst bin 64.0%,  2 of 36 bins at 60% or more
    d50  north    cells 5817.2 of 12372.5 um2 free (47.0%), 11.37 pins/um2, worst bin 65.4%,  3 of 155 bins at 60% or more
    d50  west     cells 1022.8 of  2942.6 um2 free (34.8%),  8.28 pins/um2, worst bin 51.1%,  0 of 34 bins at 60% or more
    d50  pockets  cells  712.6 of  2986.2 um2 free (23.9%),  5.98 pins/um2, worst bin 48.8%,  0 of 36 bins at 60% or more

The cells fill 41% of the free rows in all. At 0.62 the placer packs the strip, where the DFI
ports, the training slices and the capture-log writes pull, and leaves the west region and the
pockets below the SRAMs nearly empty; at 0.50 it moves 800 um2 of cells out of the strip and no
bin of the west region or the pockets reaches 60%.

Global routing by layer
-----------------------

The router's own table (usage over the die, no overflow in either)::

    layer   d62      d50
    M2      31.42%   38.44%
    M3      36.71%   45.82%
    M4      30.62%   34.52%
    M5      21.27%   22.28%
    M6      23.16%   23.32%
    M7       2.67%    4.00%
    total   21.66%   24.81%

The spread cells take 15% more wire over the die. By region (``scripts/guide_congestion.py`` on
each run's ``route.guide``, gcells of 0.57 um; mean demand in tracks per gcell and, in brackets,
the share of the region's gcells that use half of the layer's tracks or more)::

    d62 north  M2 7.16 (46.7%), M3 7.04 (46.5%), M4 5.80 (55.2%), M5 3.25 (22.2%), M6 3.38 (39.4%), M7 0.41 (1.7%)
    d50 north  M2 6.54 (39.9%), M3 6.43 (41.3%), M4 5.14 (46.4%), M5 2.57 (12.8%), M6 2.91 (28.3%), M7 0.11 (0.2%)
    d62 west   M2 1.92 (11.7%), M3 2.18 (14.3%), M4 0.99 (5.6%), M5 1.35 (9.0%), M6 1.15 (9.3%), M7 0.41 (2.3%)
    d50 west   M2 4.08 (23.6%), M3 4.66 (26.6%), M4 1.78 (6.9%), M5 2.22 (12.8%), M6 0.94 (5.4%), M7 0.77 (3.1%)
    d62 south  M2 0.33 (0.7%), M3 0.56 (1.4%), M4 0.35 (2.2%), M5 0.40 (1.7%), M6 0.44 (1.8%), M7 0.10 (0.4%)
    d50 south  M2 0.62 (2.5%), M3 0.97 (3.4%), M4 0.65 (5.2%), M5 0.56 (2.0%), M6 0.61 (3.7%), M7 0.29 (0.5%)

('south' is everything below the strip east of the west region: over the lanes and SRAMs, and
the channels and pockets between them.) In the strip, where 96% of the detailed router's
violations lay in top-route-2, the busy share falls on every layer, by 7 to 11 points on M2 to
M6. The west region takes the demand that leaves the strip and stays below the strip's figures
of either run. M6 and M7 over the lanes stay nearly free in both: the lane's abstract blocks only
the layers it uses (M1 to M5), but the strip's long east-west wires have both ends in the strip
and the router keeps them there.

The clock trees at 0.50
-----------------------

A third build, ``d50f``, took 0.50 at 6 threads on the routed lane's views (``TOP_LANE_STAGE=early
LANE_ABSTRACT_SOURCE=6_final``, the lane of the rebuild before its ECO, whose clock pins load the
top as the final lane does) through the clock step, and the project's clock report read its
clock-tree database (placement estimate, one corner a session)::

    PASS  slow  clk_phy skew 3.4 ps, limit 80 ps
    FAIL  slow  clk_h insertion 506.6 to 759.1 ps over 5063 registers, limit 714 ps
    FAIL  slow  clk_h skew 252.5 ps, limit 80 ps
    FAIL  slow  clk_q insertion 574.7 to 735.5 ps over 3517 registers, limit 714 ps
    FAIL  slow  clk_q skew 160.9 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 203.9 ps over 13715 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 172.9 ps over 15327 register pairs, limit 100 ps
    FAIL  fast  clk_h skew 226.1 ps, limit 80 ps
    FAIL  fast  clk_q skew 127.6 ps, limit 80 ps

At 0.62 on the signed-off lane's views (top-final-1) the same report read clk_h skew 90.4 ps and
clk_q 75.8 ps at SS, and crossings of 105.1 and 123.4 ps. The registers that leave the strip
for the west region and the pockets take the trees with them: the clock step's trees below each
divider gate then span the die, and their late leaves (clk_h to 759 ps, the sequencer's clk_q
registers to 706 ps) lie beyond what the step's chains can reach.

Decision
--------

The flow keeps 0.62 (``flow/lobsterpot_phy/config.mk``). The lower target buys the strip room
that the detailed router needs, but it breaks the clock figures that sign-off judges, which the
router's run time does not. Room for the strip has to come from a placement that keeps each
domain's registers together (regions for the training slices, or the strip's registers kept
inside it while its combinational cells spread), which neither trial tried. Neither trial
reached detailed routing, so the effect on the router's violations and run time is not
measured here.
