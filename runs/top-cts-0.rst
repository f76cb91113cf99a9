top-cts-0: the stock clock tree at the top, on early lane views
===============================================================

The top of this session's placement (lane views written from the placed lane, scan flops
swapped but not stitched), ORFS ``do-cts`` at 8 threads with the shared
``flow/scripts/post_cts.tcl``. Timing repair after the tree started from::

    [INFO RSZ-0094] Found 816 endpoints with setup violations.
    tx_dly_l0[4] (output)                1093.97 4315.83 -3221.86 (VIOLATED)

We stopped the run and took the tree alone (``POST_CTS_TCL`` empty) to read the path. Two
faults show in it::

    1  405.18 6595.64 1849.33 2903.01 ^ u_clock_reset/g_lane[0].u_set/u_gate_phy/u_icg/GCLK (ICGx1_ASAP7_75t_R)
             7293.13 1188.99 4092.00 ^ u_lane0/clk_phy (byte_lane)

The lane's view came from its placed database, where the clock pin still drives every
register of the lane, so the view gives the pin 405 fF, and the ICGx1 of the divider set
drives it alone in 1.8 ns. The stock tree builder then balanced the other sinks against this
branch with a chain of 22 BUFx24 delay buffers ahead of the root mux (600 ps).

Fixes for the next run: lane views are written from the routed lane (``LANE_ABSTRACT_SOURCE``
of ``6_final``), whose clock pins see only the root buffer of the lane's tree, and the top's
trunk is hand-placed to the five taps, with trees built only below the divider gates. Nothing
of this run is kept.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-0
   * - worst setup, SS (estimated parasitics)
     - -3,221.9 ps (``tx_dly_l0[4]``)
   * - setup endpoints failing
     - 816
   * - lane ``clk_phy`` pin capacitance in the view
     - 405.2 fF
