lane-route-1: the lane from placement to GDS with stitched scan chains
======================================================================

Commit 1c0ee6b (flow and scripts), ORFS at 8 threads from synthesis to GDS: scan flops
swapped after the floorplan, eight chains stitched by location after global placement, the
scan enable freed for the placement repair (276 buffers on ``scan_en``), the clock tree with
the SDC read again, global routing with our own layer adjustments, detailed routing, filler
cells, the final report and the GDS.

An exploratory route of the same lane with the platform's flat 0.25 adjustment (placement of
lane-place-2 with this session's flow, 5 threads) had left M4 and M5 at 9% and spent its first
pass on M2 and M3::

    [INFO DRT-0199]   Number of violations = 9587.
    [INFO DRT-0267] cpu time = 03:24:29, elapsed time = 00:42:13

We stopped it there and gave M2 0.5, M3 0.4 and M4 and M5 0.15 in
``flow/scripts/lane_global_route.tcl``. Global routing then put 15% and 18% on M4 and M5, and
the first pass of detailed routing took 16 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - exploratory route
     - lane-route-1
   * - global route usage M2 / M3 / M4 / M5
     - 41 / 45 / 8 / 9%
     - 52 / 54 / 15 / 18% (of less room)
   * - global route overflow
     - 0
     - 0
   * - first pass of detailed routing
     - 42 min, 9,587 violations
     - 16 min, 6,767 violations
   * - detailed routing, all passes
     - stopped
     - 68 min, 0 violations after 5 passes
   * - wire length, vias
     - 119,095 um after the first pass
     - 125,765 um, 261,315

Hold repair after the tree inserted 4,095 buffers, against 1,764 before the chains were
stitched. Nearly all of the new ones sit on SI pins, where a flop's QN runs straight to its
neighbour's SI, so the same delay also protects the chains in shift mode. Slack per clock
after the tree (estimated parasitics)::

    clock        setup (slow)  hold (fast)
    clk_phy              32.1          0.1
    clk_h               141.1          0.1
    clk_q                63.8          0.0
    rdqs_div            164.2          0.0

The sign-off run of this layout is recorded in signoff-lane-1.rst.
