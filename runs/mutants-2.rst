mutants-2: the surviving mutants of both levels
================================================

``signoff run -j 2 signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`` at each level,
on the bench of commit 64e5ae7 and again on the bench of the commit that adds this record. The tool's
draw is the same in both rounds.

==============================  =============  =============
figure                          before         after
==============================  =============  =============
lane, all modules               27 of 30       27 of 30
lane, control logic             19 of 20       19 of 20
top, all modules                29 of 30       30 of 30
top, control logic              18 of 20       18 of 20
lane bench, simulated           12.4 s         15.6 s
top bench, simulated            13.0 s         14.2 s
==============================  =============  =============

The lane's draw has two mutants that the tool proved equivalent, and the top's two control
mutants that it proved equivalent; they are not survivors. Both benches stay at 12 runs under
40 s.

Killed
------

Top mutant 23 (``wr_path.sv`` line 164) inverts a lane's write-busy reset, so that its
``sts_wr_busy`` stays 0 out of reset. The bench did not read STATUS while every lane wrote.
``workload`` now reads it under full write traffic and expects ``0x0F01`` (the mutant reads
``00000701``), and ``tracking`` checks that no write beat of either byte is still due on tx when
a channel's ``dfi_phyupd_req`` falls (the mutant fails at edge 7392, with a lane 3 beat due at
position 59252).

Survivors
---------

Lane 1 and top 101 are defects that zero-delay simulation at the ports cannot show; the others
change nothing that the ports show as the specification defines them.

- Lane 1, ``reset_sync.sv`` line 11 (the clk_q synchroniser's first stage never reset): the
  first stage stays 1 through the reset, so when the reset is released with the clocks running
  the second stage takes the asynchronous release at the first clk_q edge. The lane's clk_q
  reset, and the clk_phy reset behind it, then leave through a single flop with no synchroniser,
  which in silicon can go metastable, and one clk_q edge early. In that cycle every lane input
  still holds the top's reset values, so in simulation the lane only idles a cycle sooner.
- Lane 8, ``phase_track.sv`` line 22 (the toggle stuck at 1): every core reset clears the
  toggle, so its first rise sets both phases as before, and clk_h and clk_q stay locked to
  clk_phy until the next core reset (design plan, "Clocking"). Only test mode would tell them
  apart, and the specification defines no data-path behaviour there.
- Lane 31 (slot 4's valid bit reset to 1): the coarse delay looks busy for five clk_q cycles
  after each reset, which only the lane's own ``sts_wr_busy`` shows. The configuration copy
  lands six or more clk_q cycles after the lane's release, after ``rst_n`` and after
  ``clk_rst_n``, and STATUS can be read only after that copy is acknowledged (interface, APB
  table and "First APB access after rst_n"; design plan, "Resets and start-up", steps 4 and 5).
- Lane 107, ``rd_schedule.sv`` line 27 (the drain flag not reset): the mutant discards a word
  one cycle earlier in the first clk_phy cycle after release. Both discard every word that
  arrives before ``dfi_init_complete`` rises, which is what the interface asks for (interface,
  "Read", the ``cfg_rd_drain`` rule, and "Requests that meet"), and after ``rst_n`` no word may
  arrive in that cycle.
- Top 100, ``train_lane.sv`` line 471 (``request_hold`` stuck at 0): the capture-log SRAM is
  read again at the same address until the request drops. A read changes no SRAM word and only
  the first is captured, so ``LOG_DATA`` is unchanged (interface, "Side effects of accesses",
  ``LOG_SEL``, and "Requests that meet").
- Top 101, ``core_regs.sv`` line 166 (the read-data enable inverted): ``hs_rdata`` loads in
  every clk_q cycle except the request cycle, so it changes while the pclk side waits to take it.
  In silicon a read of a value that changes under traffic (``LANE_ECC_N``, ``MISMATCH_N_P``) can
  then return bits of two values, and the reason that signoff/lobsterpot_phy.toml gives for
  accepting the ``hs_rdata`` crossing (held by the core side while it acknowledges) would be
  false. In zero-delay simulation the read returns a whole value from a later clk_q edge of the
  same access, which the interface's APB section allows.

A check of ``tx_dly`` after ``clk_rst_n`` alone was tried against lane mutant 1 and did not kill
it; it was not kept. Gate-level simulation and a whole sign-off run were not part of this round.
