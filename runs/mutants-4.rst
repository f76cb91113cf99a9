mutants-4: the training bench against two one-line faults of the training slice
================================================================================

Two one-line faults of ``rtl/train_lane.sv`` passed every bench run at commit ed22ca5:

- line 165, the low bit of the popcount's second carry stage taken from ``twos[1]`` instead of
  ``twos[0]``, which miscounts a pin with more than one mismatching beat in one half;
- line 362, phase 1's write half chosen by ``wr_en[1]`` instead of ``wr_en[0]``, which sends the
  wrong pattern half when phase 1 is written and phase 0 is not.

Each was put into a clean copy of the repository and ``scripts/run_bench.sh`` was run with all
twelve runs: all twelve passed on both. Every flip of the read runs was a single beat, which
never reaches the adder's carry chain, and every write run started each lane's words at phase
0 or two phases later, so phase 1 was never written with phase 0 idle.

What changed in the bench (commit f02401b):

- The read run from the LFSR with seed 0 flips a different set of beats of every pin of every
  lane in one half, one to seven beats each (``flip_beats``, with the mask 2B times the pin's
  number, modulo 256).
- A new full-rate write run has lanes 1 and 3 one phase behind and lane 2 two phases behind,
  which the interface allows for write runs. The first words of lanes 1 and 3 enable phases 1
  to 3.

With that bench the training run fails on each fault:

.. code-block:: text

   ERROR 13025.300 ns: MISMATCH_0_0 (200) reads 00000006, expected 00000004
   ERROR 67985.859 ns: lane 1 tx word from edge 72501 (beats 11111110 carry data): expected dq cf84d465df09af00 ...

``tests/cases/bench_mutants.sh`` (commit 6d67710, ``make check-bench-mutants``, in CI) applies
both faults to copies of the file and expects those errors. On the bench of ed22ca5 it prints
"0 passed, 2 failed", on this one "2 passed, 0 failed".

``signoff run LEVEL.toml --only lock,design,bench,coverage,mutants -j 7`` at commit f02401b
(out build/signoff_runs/function_lane_4 and function_top_4), the tool's default draw:

==============================  =============  =============
figure                          mutants-3      mutants-4
==============================  =============  =============
lane, all modules               27 of 30       27 of 30
lane, control logic             19 of 20       19 of 20
top, all modules                30 of 30       30 of 30
top, control logic              17 of 20       17 of 20
bench, coverage                 pass           pass
==============================  =============  =============

Neither fault is in that draw, so its figures do not change. The survivors are those of
mutants-3 with the reasons given there: lane 1, 8, 31 and 107, top 100, 101 and 111. The
training run takes 2.4 s.
