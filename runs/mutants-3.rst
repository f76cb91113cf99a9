mutants-3: mutants of both levels on the repaired RTL
=====================================================

``signoff run LEVEL.toml --only lock,design,bench,coverage,mutants`` at each level: the lane at
commit cafa002 with the bench of 434c87b (out build/signoff_runs/function_lane_1), the top at
commit 3ecc737 (function_top_2). The draw is the tool's default one.

==============================  =============  =============
figure                          mutants-2      mutants-3
==============================  =============  =============
lane, all modules               27 of 30       27 of 30
lane, control logic             19 of 20       19 of 20
top, all modules                30 of 30       30 of 30
top, control logic              18 of 20       17 of 20
bench, coverage                 pass           pass
==============================  =============  =============

Both levels pass the bars (26 of 30 and 14 of 20). The repaired capture-log reader brought a new
control mutant into the top's draw (111), which survives.

What was tried against the survivors
------------------------------------

The tool simulates each mutant on Yosys's reading of the RTL, which drops assertions, and the
bench may watch only the ports. Assertions in the RTL therefore cannot catch a mutant here.
``reset_sync.sv`` now asserts that both stages are 0 from the first clock edge after the reset
input falls, and ``core_regs.sv`` that ``hs_rdata`` and ``hs_error`` change only in the cycle
after a request. Both fail in the bench on hand-made copies of the RTL with lane mutant 1 and
top mutant 101 (``scripts/run_bench.sh``: reset_core and reset_clk, and registers). A checker
module holding only assertions, listed under ``[[mutants.keep]]``, was tried for reset_sync in a
scratch copy; Yosys removes such a module, and the tool then fails the entry ("the design has 0
instances of this module"), so it was not kept.

The first top run after the repairs (function_top_1) also left top mutant 14 (bit 15 of the
core's copy of ``TRK_BASE_B`` inverted). The tracking run now writes ``TRK_BASE_B`` with its own
value over channel b's offsets and then issues ``CLEAR_TRACKING`` with counts on the baseline;
the mutant reloads BASE as 33768 and fails with ``channel 1 update request with no step due``.

Survivors
---------

These are listed as misses.

- Lane 1, ``reset_sync.sv`` line 11 (the lane's clk_q synchroniser's first stage never reset):
  the release then leaves through a single flop, a metastability hazard, one clk_q edge early.
  No port shows it in zero-delay simulation. The RTL assertion catches it outside the tool.
- Lane 8, 31 and 107: unchanged from mutants-2, with the reasons given there.
- Top 100, ``train_lane.sv`` line 471 (``request_hold`` stuck at 0): the capture-log SRAM is
  read again at the same address until the request drops; only the first read is captured, and
  completion times and data matched the unmutated design in the training, reset_apb and
  registers runs.
- Top 101, ``core_regs.sv`` line 173 (the read-data enable inverted): ``hs_rdata`` changes while
  the pclk side waits to take it, so in silicon a read of a changing register can return bits of
  two values, and the qualification of the ``hs_rdata`` crossing in the sign-off configuration
  would be false. In zero-delay simulation the read returns a whole value from a later clk_q
  edge of the same access, which the interface's APB section allows. The RTL assertion catches it
  outside the tool.
- Top 111, ``train_log_read.sv`` line 51 (the reader's pending flag never cleared after a read):
  every later ``LOG_SEL`` goes through the replacement path, whose request drops for one clk_q
  cycle, so the access completes up to one clk_q cycle later with the same word. The interface
  gives no completion time for ``LOG_SEL`` beyond "once they hold it".

Gate-level simulation was not part of this round; it runs in the whole sign-off.
