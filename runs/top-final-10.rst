top-final-10: the ECO stage with touched nets estimated, and its second round
==============================================================================

What was changed (commit 766ac5e)
---------------------------------

top-final-9 (``runs/top-final-9.rst``) showed two faults of the ECO stage's own timing:

- The repair passes read the routed top's SPEF and nothing else, so a net that an earlier pass
  had added had no parasitics and counted no wire. A probe on top-final-7's base (the LFSR's
  clock leaf ``clknet_3_0__leaf_shared_clk_h``, driven from 135 um away) put the cloned leaf's
  four registers 51 ps earlier at TT than the three left on the original, with 0 fF of wire; the
  hold passes repaired on that, and the LFSR's shift path missed hold by 13.4 ps at FF after the
  route.
- The clock pass cloned slow leaves before it moved lone registers, and it moved some onto the
  new clones, whose arrival counted no wire: a lockup latch moved so onto a copy of a repair
  buffer set the top's clk_h skew at 146.3 ps.

Each pass now estimates every net by placement, reads the SPEF over it, and estimates again
each net that an earlier pass added or gave other pins (``est::estimate_parasitic_net``, which
the probe showed to give the clone 0.94 fF of wire while leaving the SPEF of untouched nets as
it was). The clock pass moves lone registers first, on routed parasitics, and clones slow leaves
after; a leaf left with fewer than two sinks is not cloned. The setup margin of the stage rose
from 5 to 10 ps, since the route had taken 19 ps from the reset path into lane 0's divider set
(+18.4 ps after repair, -0.5 ps at sign-off in top-final-9).

First round
-----------

``make -f flow/flow.mk top-eco NUM_CORES=14`` at commit 766ac5e, on top-final-7's routed top
(every stage before the ECO skipped, inputs unchanged). The passes took 1,187 cells: trim 217
(42 head and 46 leaf stages out and 16 head stages in on 76 trees, 4 stages in at the shared
set's register branch, 2 out of each forwarded clock's chain), clock 121 (25 registers moved,
among them 21 of ``core_regs``' ``log_data`` flops from the shared clk_q tree's part 7 onto part
6; 46 leaf drivers cloned), shift hold at FF 840 (from -52.1 to +5.0 ps), functional hold at FF
1, shift hold at SS none, functional setup and slew at SS 58 (setup from -28.0 to +11.5 ps). The
route kept the wires of 2,273 clock nets and routed 63,757 nets again, clean after twelve passes
(29,161, 5,028, 3,493, 481, 100, 22, 8, 7, 7, 1, 1 and 0 violations); the stage took 1 h 28 min
at 14 threads with the GDS.

Trunk and clock reports on its SPEF, one corner a session (``make -f flow/flow.mk top-trunk`` and
``top-clocks`` with TRUNK_ODB/TRUNK_SPEF and CLOCK_ODB/CLOCK_SPEF on the eco layout)::

    FAIL  slow  tap spread 61.3 ps, fast 45.9 ps, limit 20
    PASS  slow  each lane's three pins within 6.7 to 12.5 ps; the twelve within 17.8 ps
    PASS  slow  clk_dfi_a -0.7 ps, clk_dfi_b -10.8 ps from their DFI registers' mean
    PASS  fast  clk_dfi_a -20.7 ps, clk_dfi_b -28.0 ps (limit 30)
    PASS  slow  clk_phy skew 17.5 ps; FAIL clk_h skew 82.8 ps, clk_q skew 92.5 ps (limit 80)
    PASS  fast  clk_phy 11.0, clk_h 77.8, clk_q 64.7 ps
    PASS  slow  clk_h to clk_q 87.8 ps, clk_q to clk_h 75.6 ps (limit 100)

The latest clk_h registers are thirteen of the LFSR's (568 to 571 ps at SS, on the repair buffer
``u_training/u_sequencer/u_lfsr/wire10046`` and its clone) and the lockup latch
``scan_lockup_2_2`` (559.9 ps), read by a probe script on the same database (not committed).

Flat timing (``make -f flow/flow.mk flat-timing NUM_CORES=1``), top and lanes from their routed
netlists and SPEFs::

    FAIL  func slow  setup -79.3 ps on scan_in[27] into lane 2's chain (2 endpoints)
    FAIL  func slow  hold -8.1 ps (1 endpoint); func fast hold -12.2 ps (22)
    PASS  skew through the hierarchy at SS: clk_phy 45.8, clk_h 82.8, clk_q 92.5 ps (limit 100)
    PASS  every ratio crossing at SS and FF; worst clk_h to clk_q 87.8 ps at SS

signoff-top-10
--------------

``signoff run -j 11 --record signoff/lobsterpot_phy.toml`` at commit 5029758 on this layout::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 26 passed; failed: slack, electrical; open: clocks

- slack: setup passes in every mode and corner (+29.9 ps at SS, output setup +23.3 ps); hold
  at SS -8.1 ps on one endpoint and at TT -2.7 ps on three, all
  ``u_core_regs/cfg_train_source`` to ``hs_rdata[15]`` (SI); at FF -12.2 ps on 15 endpoints,
  led by ``u_training/u_sequencer/u_lfsr/newest[21]`` to ``newest[1]`` (SI). Shift output hold
  at FF passes (+6.3 ps).
- clocks: clk_phy port skew passes (4.8 ps against 46.9); clock-pin slew at TT 128.8 ps on 49
  of 9,067 pins, worst ``u_training/u_sequencer/u_lfsr/newest[19]``.
- electrical: slew at SS on 13 pins (worst ``u_training/u_log_read/_1606_/B``, 0.434 ns), at TT
  on that one pin (0.3206 ns), and at FF on 43 pins of one net, ``g_slice[2].u_dfi_pipe/net18623``
  (134 loads, 85 to 107 fF, driven by the setup pass's ``load_slew18624``, BUFx24), 0.342 ns
  against 0.32.

The ratio-crossing report (``make -f flow/flow.mk crossing-report``) on this layout passes every
arrival difference at SS and FF and fails on hold at FF when the top is timed flat with the
lanes: -0.2 to -4.7 ps inside the lanes (clk_h into clk_phy and clk_q registers, worst
``u_lane1/u_rd_path/u_gearbox_q/dfi_rddata[116]``) and -6.0 ps in the top
(``u_core_regs/log_data[104]``), so the hand-off stops there.

signoff-top-11
--------------

``signoff run -j 10 --record signoff/lobsterpot_phy.toml`` at commit 905e032, with
signoff/pending rewritten for signoff-top-10's misses (committed with this record), on the same
layout::

    SIGNOFF OPEN lobsterpot_phy (not signed off): 26 passed; open: slack, clocks, electrical

IR drop 1.19% on VDD (8.34 mV) and 1.08% on VSS; routing, DRC and LVS pass.

Against top-final-8 (signoff-top-7), this layout passes the crossings among the top's
registers, both forwarded clocks at both corners and the skew through the hierarchy in every
domain, and its clock-pin slew at TT (128.8 ps on 49 pins, was 230.4 on 423), clk_q skew in the
top (92.5 ps, was 124.2) and slew at SS (13 pins, was 27) are lower; it misses hold at SS and TT
by 8.1 and 2.7 ps and slew at FF on one net, which top-final-8 passed, and its hold at FF (-12.2
ps on 15 endpoints, was -11.1 on 44) and the top's clk_h skew (82.8 ps, was 73.9) are worse.
Against the previous top that the requirements' rule compares with (top-eco-3, signoff-top-4),
each of its hold, skew and tap figures is at least as good. The sign-off configuration names it.

Hand-off
--------

``make -f flow/flow.mk top-abstract-views`` (the top's views, one corner a session) and
``make -f flow/flow.mk handoff-views HANDOFF_CROSSINGS=no`` at commit 5ac2028, since the
crossing report fails: build/handoff holds 31 files, and its manifest names the lane's SIGNOFF
PASS, the top's SIGNOFF OPEN (signoff-top-11) and "ratio-crossing report: not handed off". The
set is not fit for integration while the top is not signed off.

Second round (not finished)
---------------------------

``make -f flow/flow.mk top-eco2 NUM_CORES=14`` on top-final-10's layout and its own SPEF, twice:
at commit 5029758 with repair_design at FF added to the functional pass (a trial of the
working tree, not committed), then at commit 905e032 with the split pass. The second try split
``g_slice[2].u_dfi_pipe/net18623`` (341.8 ps at FF on the SPEF) and took 77 cells (shift hold at
FF 69, from -12.2 to +5.0 ps; setup and slew at SS 7). Both routes, which keep every wire the
passes leave alone, reached 394 and 409 violations after their second pass and then stopped on
DRT-1231 at ``u_training/u_lane2/log_issued`` (SE), a pin beside no new cell; the retry that
takes the wires of the 14 nets around it off started again at 1,155 and 1,197 violations, and
both runs were stopped by hand. Neither has a GDS or a sign-off.

Both tries also showed a fault of the ECO stage at commit 766ac5e, and so of top-final-10's own
passes: their functional pass at FF read ``u_core_regs/log_data[104]`` at -6.0 ps hold on the
SPEF, inserted nothing, and reported +5.1 ps after repair. A probe session that read the SPEF
alone, with no placement estimate, repaired the same path with one buffer to +38.7 ps. With
``estimate_parasitics -placement`` run before the SPEF, repair_timing does not time the SPEF
that the report before it shows; how many of top-final-10's repairs this changed was not
measured. Commit e0b7820 gives earlier passes' nets their estimates from a SPEF file that
the pass before writes, and reads the routed SPEF, less those nets, over it, so that no session
takes placement as its source of parasitics (``flow/scripts/spef_drop_nets.py``).
