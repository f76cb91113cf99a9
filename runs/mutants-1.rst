mutants-1: mutation check of the top
====================================

Commit 2f71bcf, ``signoff run signoff/lobsterpot_phy.toml --only lock,design,bench,coverage,mutants``.

The first attempt did not reach the mutants: with no mutant on, the training run failed on the
RTL as Yosys reads it (PAT_DATA_1 read 00000000, expected 97a13c02). The pattern staging word
was selected by ``pat_data[pattern_word*32 +: 32]`` with a two-bit index, and that reading lost
the upper index bits. Commit 2f71bcf indexes an array of words instead.

The second attempt caught 25 of 30 mutants over all modules (26 needed) and 18 of 20 in control
logic. The survivors pointed at behaviour the bench did not check: a configuration copy landing
at the wrong time (WR_CODE), wr_busy missing halves at the lane input, capture-log addresses with
bit 5 set, corrected-error counts of 1024 and more, and a log SRAM written during an APB read.
Directed checks for each went into the existing runs (commit 712d89a).

==========================  ==========  ==========
figure                      mutants-1   mutants-2
==========================  ==========  ==========
all modules                 25 of 30    30 of 30
control logic               18 of 20    18 of 20
eleven runs together        6.7 s       9.1 s
line coverage               99.2%       (same)
branch coverage             97.6%       (same)
==========================  ==========  ==========

Two control mutants survive and cannot be seen at the ports: a capture-log SRAM read repeated
at the same address for a few cycles (nothing is written and the first word is kept), and a
core-side register sampled a few clk_q cycles later within the same APB access, which the
specification leaves open.
