lane-eco-3: the hold ECO on lane-route-2, and the lane's sign-off
=================================================================

``make -f flow/flow.mk lane-eco-abstract NUM_CORES=8`` on the routed lane of lane-route-2, with
the flow of 0105445: the shift pass (now reading the clock gates' rising edge,
shift-timing-1), the functional pass with its full reroute, the final report, the GDS and the
views one corner a session. It took 75 minutes in all.

The shift pass took the tree builder's delay buffers off the strobe mux's clk_phy leg, as in
lane-eco-1, and then found no hold miss at FF (worst +5.4 ps), so it added no buffer. The
shift-mode misses of the layout before its ECO (-122 ps at FF on the strobe chain's scan-in
pins) came from those buffers, which put scan_clk on the capture FIFO late. The functional pass
found one endpoint under its margin and added one buffer (worst +3.9 to +5.4 ps), then routed
all signal nets again from their global routes: 0 violations after five passes (6,926, 677,
338, 6, 0), 57 minutes of detailed routing at 8 threads.

Sign-off of the ECO'd lane (``signoff run signoff/byte_lane.toml --record``): every check passes::

    SIGNOFF PASS byte_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

This run is signoff-lane-3. Its figures were written to ``runs/signoff.csv`` (``--record``).
Three mutants of the lane's draw survive without a better test yet: a reset synchroniser's
first stage never reset, the phase tracker's toggle stuck at 1 under reset, and one bit of a
constant in the coarse delay's slot-valid write.

The project's clock report on this layout (``make -f flow/flow.mk lane-clocks`` with its
database and SPEF) passes at FF and misses one of its own budgets at SS: clk_h to clk_q 64.1 ps
over 376 register pairs against the 60 ps that the plan gives the lane trees of the 100 ps
crossing budget (55.8 ps in lane-eco-2). The Gray pointer spreads 67.3 ps at SS (limit 300).

Against signoff-lane-2 (the first pass's lane):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-2
     - signoff-lane-3
   * - verdict
     - FAIL (slack: -1.1 ps shift hold at FF)
     - PASS
   * - setup slack, SS
     - +33.3 ps
     - +29.7 ps
   * - hold slack, worst mode and corner
     - -1.1 ps (shift FF)
     - +5.4 ps (func FF)
   * - cell area
     - 4,528 um2
     - 4,648 um2
   * - die
     - 68.04 x 103.14 um
     - 68.58 x 103.14 um (7,073 um2, goal 7,100)
   * - power, workload at TT
     - 7.82 mW
     - 7.68 mW
   * - static IR drop
     - 0.47%
     - 0.44% (3.1 mV)
   * - skew at SS (own clock report)
     - 22.9 to 35.9 ps
     - 20.2 to 35.2 ps
   * - lane tree insertion at SS
     - 162 to 238 ps
     - 163 to 237 ps
