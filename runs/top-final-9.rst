top-final-9: the ECO stage with the clock pass, not adopted
==========================================================

The ECO stage was run a third time on top-final-7's routed top, with the changes that
top-final-8's sign-off called for: the trim pass puts its stages ahead of a tree's head and
rounds a forwarded clock's stages down (commit be83d75), and the clock pass, which splits clock
leaves whose far pins see edges slower than 55 ps at TT, runs after the trim pass (b97b9e0).

Run
---

``make -f flow/flow.mk top-eco NUM_CORES=14`` at commit b97b9e0. The passes took 1,199 cells:
trim 217 (4 stages in at the shared set's register branch, 2 out of each forwarded clock's
chain), clock 116 (47 leaf drivers copied, 23 lone registers moved to another leaf), shift hold
at FF 852 (from -52.3 to +5.0 ps), functional hold at FF 1, shift hold at SS 1, functional setup
and slew at SS 59. The route stopped at once with DRT-0222: three buffers that the clock pass had
left without a load (``clkbuf_1_0__f_shared_clk_q_part7``, ``clkbuf_1_1__f_shared_clk_q_part7``,
``scan_lockup_2_2_clk_buf``) kept their old global routes. With commit 56bbd2f, which removes such
buffers and routes the nets above them again, the route step ran again from the same repair
passes at 12 threads (``make -f flow/flow.mk top-eco NUM_CORES=12``): 2,276 clock nets kept their
wires and 63,765 nets were routed again, clean after twelve passes (28,767, 5,003, 3,433, 403,
102, 17, 12, 11, 4, 4, 4 and 0 violations), 2 h 1 min with the GDS.

Reports
-------

Trunk and clock reports on its SPEF, one corner a session::

    FAIL  slow  tap spread 56.1 ps (fast 41.2), limit 20
    PASS  slow  the twelve lane pins within 13.1 ps; clk_dfi_a -2.1, clk_dfi_b -10.8 ps
    PASS  fast  clk_dfi_a -21.8, clk_dfi_b -28.1 ps (limit 30)
    PASS  slow  clk_phy skew 16.4 ps; FAIL clk_h skew 146.3 ps, clk_q skew 94.6 ps (limit 80)
    PASS  slow  clk_h to clk_q 87.7 ps, clk_q to clk_h 78.2 ps (limit 100)

The clk_h skew comes from one register: the lockup latch ``scan_lockup_2_2`` at 628.5 ps at
SS, which the clock pass moved onto a copy of the repair buffer
``u_training/u_sequencer/u_lfsr/wire10046``; every other clk_h register of the top lies within
502.4 to 560.8 ps.

signoff-top-8
-------------

``signoff run -j 12 --record signoff/lobsterpot_phy.toml`` at commit c1ba52c on this layout, 22
min::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 26 passed; failed: slack, electrical; open: clocks

- slack: setup at SS -0.5 ps on one endpoint (``u_clock_reset/u_rst_clear/sync_rst_n`` to
  ``g_lane[0].u_set/clear_pipe[0]``); hold at TT -2.4 ps on 2 endpoints and at FF -13.4 ps on
  45, led by ``u_training/u_sequencer/u_lfsr/newest[21]`` to ``newest[1]`` (SI), beside the
  latch above.
- clocks: clock-pin slew at TT 132.0 ps on 39 of 9,067 pins (230.4 on 423 in signoff-top-7),
  worst ``u_training/u_sequencer/u_lfsr/newest[19]``; clk_phy port skew passes.
- electrical: slew at FF on 7 pins (0.322 ns against 0.32) and at SS on 28 pins, worst
  ``u_training/u_log_read/_1429_/B`` 0.389 ns.

Against top-final-8 this layout passes the forwarded-clock offsets and both crossings among the
top's registers, and its clock-pin slew at TT and clk_q skew are lower; but it fails setup at
SS, hold at TT, slew at FF and the top's clk_h skew, which top-final-8 passes. top-final-8 stays
the layout that the sign-off configuration names; its layout was put back into build/ and
signed off again at commit 898f0ad (signoff-top-9: SIGNOFF OPEN, the figures of signoff-top-7,
every miss under a row of signoff/pending). Flat timing and the hand-off were not run on
top-final-9.
