top-final-8: the ECO stage again on top-final-7's routed top
==========================================================

What was measured
-----------------

top-final-7's routed top (``base``, RTL cafa002, flow 7b395d6) was read again before its ECO
stage was changed. The tap latency is the mean clk_phy arrival at a divider set's gate clock pins
at SS, read in sessions of the slow corner alone (a probe script on the same databases, not
committed)::

    databases and parasitics                    lane taps        shared tap
    4_cts.odb, placement estimate (M5)          295.5 to 298.3   296.1
    5_1_grt.odb, global-route estimate          313.0 to 322.3   295.5
    6_final.odb with its SPEF (base)            322.1 to 329.4   264.8
    eco/6_final.odb with its SPEF               334.2 to 342.8   253.3

Along the lanes' path the routed wires are slower than either estimate: the first horizontal run,
``clk_trunk_r1`` to ``clk_trunk_r2`` (108 um), took 43.6 ps routed against 22.4 ps on the
placement estimate, since its route leaves the straight line over the west region's SRAM and
climbs to y = 138 um through M4, M5, M6 and M7; the two later runs along the north strip took 26.5
and 24.6 to 30.3 ps against 22.4 and 19.7. The shared branch's runs, straight M5 in the sparse
west band, took 16.7 to 22.5 ps against 21.9, and its buffers were faster too. The ECO stage's
whole route then moved every clock wire again, and the taps from 64.1 to 89.0 ps apart.

The ECO stage's trim pass, run on the base SPEF without writing, read the shared clk_q gate's 865
registers at 565.5 ps against their target of 570.2 ps, with no delay stage at their tree's head:
the shared trees sit on their targets below the early tap. The divider sets' registers, on a
branch of each tap with the same 13-stage chain in every set, did not: the shared set's nine came
at 451.1 ps against 506.7, the lane sets' at 500.0 to 507.0.

Changes (commit b56a17c)
------------------------

- The trim pass trims each divider set's register branch onto the lanes' clk_phy registers like
  a tree, and runs first in the ECO stage's passes (trim:slow shift:fast func:fast shift:slow
  func:slow). The taps themselves are reported and left, since the shared trees need the early
  tap.
- The ECO stage's whole route keeps the wires of the clock nets that the passes left alone.

Run
---

``make -f flow/flow.mk top-eco NUM_CORES=14`` at commit b56a17c; every stage before the ECO was
skipped (inputs unchanged). The passes took 1,013 cells: the trim pass 224 (4 stages in at the
shared set's register branch, 1 at lane 0's; 42 head and 46 leaf stages out and 16 head stages
in on the trees; 3 stages out of clk_dfi_a's chain and 2 out of clk_dfi_b's), shift hold at FF
746 (from -69.7 to +5.0 ps), functional hold at FF 1, shift hold at SS 1, functional setup and
slew at SS 57. The route kept the wires of 2,365 clock nets and routed 63,525 nets again: clean
after ten passes (28,198, 4,964, 3,732, 507, 109, 39, 28, 27, 27 and 0 violations). The stage
took 1 h 56 min at 14 threads with the GDS.

Trunk and clock reports on its SPEF, one corner a session (``make -f flow/flow.mk top-trunk`` and
``top-clocks`` with TRUNK_ODB/TRUNK_SPEF and CLOCK_ODB/CLOCK_SPEF on the eco layout)::

    FAIL  slow  tap spread 61.2 ps (lanes 317.0 to 327.3, shared 266.1), fast 45.7 ps, limit 20
    PASS  slow  each lane's three pins within 6.9 to 12.2 ps; the twelve within 19.0 ps
    PASS  slow  clk_dfi_a -17.2 ps, clk_dfi_b -10.5 ps from their DFI registers' mean
    FAIL  fast  clk_dfi_a -31.8 ps (limit 30); clk_dfi_b -28.9 ps passes
    PASS  slow  clk_phy skew 21.4 ps, clk_h skew 73.9 ps; FAIL clk_q skew 124.2 ps (limit 80)
    FAIL  slow  clk_h to clk_q arrival difference 129.9 ps, worst u_training/u_log_read/
          log_read_data[115] (clk_h 517.7) to u_core_regs/log_data[115] (clk_q 647.6)
    PASS  slow  clk_q to clk_h arrival difference 75.9 ps

Flat timing with the four lanes (``make -f flow/flow.mk flat-timing NUM_CORES=1``)::

    FAIL  func slow   setup WNS -77.3 ps, 2 endpoints (scan_in[27] into lane 2's chain)
    PASS  func slow   hold worst +23.0 ps
    PASS  func slow   skew through the hierarchy clk_phy 47.4, clk_h 73.9 ps; FAIL clk_q 124.2 ps
    FAIL  func fast   hold worst -11.1 ps, 52 endpoints
    PASS  shift slow  setup +123.8 ps; FAIL shift fast hold -11.1 ps, 52 endpoints

signoff-top-7
-------------

``signoff run -j 12 --record signoff/lobsterpot_phy.toml`` on this layout (layout eco), 23 min::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 26 passed; failed: slack, clocks, electrical

- slack: setup passes in every mode and corner (+5.4 ps); hold passes at SS and TT and in shift
  output hold; hold at FF -11.1 ps on 44 endpoints, all data inputs of the pattern SRAM
  (``u_core_regs/pat_data[112]`` to ``u_training/u_pattern_ram/u_ram/wd_in[112]``). The trim
  pass had put two BUFx4f stages after ``shared_clk_h_tree_buf``, the last of which drove the
  tree's 29 fF root wire (76 ps to the next buffer at FF), which the pass's estimate of that new
  net did not show.
- clocks: clk_phy port skew passes at every corner; clock-pin slew at TT 230.4 ps on 423 of 9,067
  pins (worst ``u_core_regs/log_data[105]``), the far ends of long leaf nets of the shared clk_q
  parts, whose wires the route kept from the base route.
- electrical: slew at SS on 27 pins, worst 0.395 ns at ``u_apb_regfile/hs_address[0]`` (SI).
- Routing, DRC, LVS, IR, equivalence, gate simulation, mutants and crossings pass.

Against top-final-7 (signoff-top-6 and its reports): hold at FF -36.7 -> -11.1 ps, at SS -18.9
and TT -28.5 -> pass; shift output hold -9.2 -> pass; clk_phy port skew 58.3 -> pass; clk_phy skew
through the hierarchy 112.6 -> 47.4 ps; clk_h skew 127.1 -> 73.9, clk_q 139.0 -> 124.2 ps; tap
spread 89.0 -> 61.2 ps. Worse: clock-pin slew at TT (168.0 ps on 377 pins -> 230.4 on 423),
clk_dfi_a at FF (-31.8 ps, limit 30, passed before), flat setup on a scan_in port (-35.7 on
scan_in[35] -> -77.3 on scan_in[27]).

Hand-off
--------

The hand-off's steps were run one by one on this layout, since the ECO stage's stamp had been
taken by the next ECO attempt: ``make -f flow/flow.mk top-abstract-views NUM_CORES=4`` (the top's
views from the eco layout, one corner a session), then ``crossing-report``, which failed::

    FAIL  slow  clk_h to clk_q in the top, arrival difference 129.9 ps (limit 100),
          u_training/u_log_read/log_read_data[115] to u_core_regs/log_data[115]
    FAIL  fast  the same crossing at 127.0 ps; hold slack -0.3 to -4.3 ps inside the four lanes
          (clk_h to clk_phy and clk_h to clk_q, e.g. u_lane1/u_rd_path/u_gearbox_q/dfi_rddata[116])
          and -3.9 ps in the top (clk_q to clk_h, u_training/u_sequencer/u_lfsr/newest[11]),
          timed flat with the lanes

so ``make -f flow/flow.mk handoff`` stops there. ``make -f flow/flow.mk handoff-views
HANDOFF_CROSSINGS=no`` then wrote build/handoff and its manifest (31 files); its check found both
sign-off runs on the handed-off layouts::

    byte_lane       layout  .../byte_lane/eco/6_final.odb        SIGNOFF PASS
    lobsterpot_phy  layout  .../lobsterpot_phy/eco/6_final.odb   SIGNOFF FAIL, failed: slack, clocks, electrical
    ratio-crossing report: not handed off

This set is not fit for integration: the top is not signed off and the crossing report is left
out.

After top-final-9 (not adopted) this layout was put back into build/ and signed off again as
signoff-top-9 (SIGNOFF OPEN, the same figures, every miss under a row of signoff/pending), and
``make -f flow/flow.mk handoff-views HANDOFF_CROSSINGS=no`` wrote the set again at commit d10f86a
(working tree clean); its manifest names the top's sign-off as SIGNOFF OPEN.
