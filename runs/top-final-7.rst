top-final-7: the top on the repaired RTL
========================================

The top was built again on the repaired RTL (commit cafa002: the write-delay copy, the update
request's end, EN_x under an open request and the capture-log reader after presetn) and the
views of lane-rebuild-4, with ``make -f flow/flow.mk top-eco NUM_CORES=14``. Two flow changes
came with it: the delay chains of the clock step start 1 um clear of their head (commit 7cb3ab1,
against the M2 spacing error that top-final-6's routes kept beside a training gate), and large
register trees are cut into parts of at most 120 um half-perimeter (commit 38c8814, below).

==============================  ==========  =======
stage                           time        threads
==============================  ==========  =======
synthesis                       1 min 16 s  14
floorplan                       1 min 19 s  14
placement                       6 min 34 s  14
clock tree                      3 min 18 s  14
global routing                  3 min 13 s  14
hold stage                      5 min 10 s  14
==============================  ==========  =======

Tree stage
----------

The first attempt used the parts of commit 8e03869, cut by count alone. The shared clk_q gate's
fifth part then held 217 registers from the capture-log reader at the south edge to the north
strip, 248 um across, and its tree put ``u_log_read/log_read_done`` at 743 ps against the tree's
mean of 557 ps. ``make -f flow/flow.mk top-clocks`` on that tree stage (placement estimate)::

    FAIL  slow  clk_q insertion 531.7 to 743.4 ps over 3513 registers, limit 714 ps
    FAIL  slow  clk_q skew 211.7 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 188.8 ps, worst u_training/u_log_read/captured
          (clk_h 498.7) to u_training/u_log_read/log_read_done (clk_q 687.5)

That run was stopped in global routing. With parts of at most 250 registers inside a box of
120 um half-perimeter, the gate drives ten parts, and the same report reads::

    PASS  slow  clk_h skew 67.1 ps, limit 80 ps
    PASS  slow  clk_q insertion 520.3 to 655.7 ps over 3513 registers, limit 714 ps
    FAIL  slow  clk_q skew 135.5 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 124.3 ps, worst u_training/u_log_read/log_read_data[111]
          (clk_h 531.3) to u_core_regs/log_data[111] (clk_q 655.6)
    PASS  slow  clk_q to clk_h arrival difference 78.8 ps
    PASS  fast  clk_h skew 77.2 ps; FAIL fast clk_q skew 129.7 ps, clk_h to clk_q 121.1 ps

The late registers are now ``core_regs``' 128 ``log_data`` flops, which the placer puts beside the
capture-log reader, about 215 um from the shared tap. top-final-6's tree stage read clk_q skew
75.8 ps and the crossings 86.4 and 106.6 ps on its own placement. The trunk passes at this stage
(``make -f flow/flow.mk top-trunk``): taps 2.5 ps apart at SS, the twelve lane pins within 13.0 ps,
the forwarded clocks 12.2 and 14.2 ps after their DFI registers' mean.

Global routing has no overflow (M2 31.20%, M3 36.50%, M4 29.88%, M5 20.04%, M6 22.90%, M7 1.39%,
20.87% in all). The hold stage added 7,726 shift-mode hold buffers (6,460 endpoints, -119.7 ps
at FF before) and 2 functional ones; functional setup at SS reads +242.2 ps on the estimate.

Routing
-------

Detailed routing was clean after ten passes (26,127, 6,840, 5,886, 713, 216, 58, 19, 14, 14
and 0 violations) in 1 h 14 min at 14 threads; top-final-6 needed 64 passes and 1 h 53 min and
kept one M2 spacing error beside a training gate's first delay stage. The final report and GDS
took 2 min 45 s.

``make -f flow/flow.mk top-clocks`` and ``top-trunk`` on the routed top with its SPEF, before the
ECO, one corner a session::

    PASS  slow  clk_phy skew 56.4 ps; clk_h insertion 462.4 to 573.3 ps, clk_q 522.2 to 644.4 ps
    FAIL  slow  clk_h skew 110.9 ps, limit 80 ps
    FAIL  slow  clk_q skew 122.2 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 127.0 ps, worst u_training/u_log_read/log_read_data[107]
          (clk_h 516.1) to u_core_regs/log_data[107]
    FAIL  slow  clk_q to clk_h arrival difference 125.3 ps, worst u_training/u_sequencer/run_source
          (clk_q 587.7) to u_training/u_sequencer/loaded[2]
    FAIL  fast  clk_h skew 84.7, clk_q skew 143.0, crossings 124.2 and 104.9 ps
    FAIL  slow  tap spread 64.1 ps, limit 20 ps (fast 47.9 ps)
    PASS  slow  each lane's three pins within 6.2 to 11.9 ps; the twelve within 15.1 ps
    PASS  slow  clk_dfi_a +18.2 ps, clk_dfi_b +9.2 ps from their DFI registers' mean

==================================  ============  ============
routed and extracted, SS            top-final-6   top-final-7
==================================  ============  ============
clk_h skew                          129.7         110.9
clk_q skew                          137.7         122.2
clk_h to clk_q crossing             88.1          127.0
clk_q to clk_h crossing             131.3         125.3
tap spread                          80.2          64.1
==================================  ============  ============

As in top-final-6, routing moves the lane taps later than the shared tap, so the tree stage's
matched taps (2.5 ps) spread to 64.1 ps.

ECO stage
---------

The repair passes on the routed top's SPEF took 827 cells: shift hold at FF from -78.8 ps to
+5.0 (761 cells), functional hold at FF from -7.4 to +5.0 (8), and functional setup at SS from
-11.0 to +7.4 ps (55 buffers in 39 nets, none of the kit's hold cells). The stage then took the
wires of all 64,407 signal nets off and routed the whole top again: clean after ten passes
(26,560, 6,729, 5,669, 537, 90, 24, 9, 6, 6 and 0), 1 h 12 min at 14 threads with the GDS.

The same reports on the ECO'd top (layout eco) with its SPEF::

    FAIL  slow  clk_h skew 127.1 ps, clk_q skew 139.0 ps (limit 80); clk_phy skew 78.3 ps
    PASS  slow  clk_h to clk_q arrival difference 98.4 ps
    FAIL  slow  clk_q to clk_h arrival difference 134.4 ps, worst u_training/u_sequencer/run_source
          (clk_q 591.4) to u_training/u_sequencer/loaded[2]
    FAIL  slow  tap spread 89.0 ps (fast 70.6 ps), limit 20 ps
    PASS  slow  the twelve lane pins within 18.1 ps; clk_dfi_a +22.5 ps, clk_dfi_b +8.9 ps

The whole route moved the taps again, from 64.1 to 89.0 ps apart at SS.

Flat timing of the ECO'd top with the four lanes (``make -f flow/flow.mk flat-timing``, 14 min at
one thread)::

    FAIL  func slow   setup WNS -35.7 ps, 3 of 72077 endpoints (scan_in[35] into lane 3's chain)
    FAIL  func slow   hold worst -18.9 ps, 2 endpoints
    FAIL  func fast   hold worst -36.7 ps, 195 endpoints
    FAIL  func slow   clk_phy skew 112.6, clk_h 127.1, clk_q 139.0 ps through the hierarchy (limit 100)
    PASS  func slow   insertion to the lane registers: clk_phy 506.7 to 552.8, clk_h 510.2 to
          555.8, clk_q 570.3 to 603.7 ps
    PASS  func slow   top-into-lane crossings 91.3 and 87.1 ps (limit 100)
    PASS  shift slow  setup +123.8 ps; FAIL shift fast hold -36.7 ps, 200 endpoints

The worst hold path in every corner is the divider sets' scan link from
``u_clock_reset/u_shared_set/enable_q`` to ``g_lane[0].u_set/enable_h`` (SI), a clk_phy path
between the shared tap and lane 0's tap, which the whole route pulled 89 ps apart.

signoff-top-6
-------------

``signoff run -j 12 --record signoff/lobsterpot_phy.toml`` at commit 55bbe0c on the ECO'd top
(layout eco), 29 min,
beside the flat timing run and the second ECO round::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 26 passed; failed: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC, LVS, IR, equivalence, the bench on both netlists (gatesim), coverage, mutants,
crossings, the SDC checks and the rest pass. The failures:

- slack: functional setup at SS -18.8 ps on one endpoint (``u_lane3/sts_underrun`` into
  ``u_core_regs/hs_rdata[0]``); hold -36.7 ps at FF on 149 functional and 151 shift endpoints,
  -18.9 ps at SS on 2, all led by the divider sets' scan link from ``u_shared_set/enable_q`` to
  ``g_lane[0].u_set/enable_h``; shift output hold at FF -9.2 ps on three ``apb_prdata`` bits.
- clocks: port skew of clk_phy 58.3 ps at SS against 46.9 (``u_shared_set/clear_pipe[2]``, on
  the shared tap, at 440.3 ps against a mean of 498.6), and clock-pin slew at TT of 168.0 ps on
  377 of 9,067 pins (worst ``u_core_regs/log_data[105]``).
- electrical: slew at SS on 37 pins, worst 0.531 ns at ``u_core_regs/_7881_/A1`` (limit 0.32),
  2 pins at TT.
- Eighteen rows of signoff/pending, written for signoff-top-4, no longer fail and are reported
  as rows to remove.

The setup, hold and slew misses are what the second ECO round repairs on this layout's own
parasitics with the other wires kept (``make -f flow/flow.mk top-eco2``). Port skew and clock-pin
slew come from the tree stage and the whole route, which pulled the shared tap 89 ps away from
the lane taps.

Hand-off
--------

``make -f flow/flow.mk handoff NUM_CORES=2`` at commit 966d88b, with the top's sign-off
configuration naming layout eco. The top's views were written from the ECO'd layout, one corner
a session, and the ratio-crossing report then failed on the top's own clk_q to clk_h crossing
(134.4 ps at SS, limit 100, ``u_training/u_sequencer/run_source`` to ``loaded[2]``), so the
hand-off stopped before copying anything, as it must.

Run again with ``HANDOFF_CROSSINGS=no``, it wrote build/handoff and its manifest (31 files, commit
966d88b, working tree clean). The manifest check found that both sign-off runs read the
handed-off layouts::

    byte_lane       layout  .../byte_lane/eco/6_final.odb        SIGNOFF PASS
    lobsterpot_phy  layout  .../lobsterpot_phy/eco/6_final.odb   SIGNOFF FAIL, failed: slack, clocks, electrical
    ratio-crossing report: not handed off

This set is not fit for integration: the top is not signed off and the crossing report was left
out.

Second ECO round
----------------

``make -f flow/flow.mk top-eco2 NUM_CORES=8`` on the ECO'd layout's own SPEF, beside
signoff-top-6. Its repair passes: shift hold at FF from -36.7 to +5.0 ps (284 cells), functional hold at FF
from +3.2 to +5.0 ps (1 cell), functional setup at SS with 30 cells, 315 in all. The route that keeps every
other wire started at 2,242 violations and reached 666 after its second pass, then stopped with
DRT-1231 on two pins (``g_slice[2].u_dfi_pipe/port_rddata[123]`` SI and
``u_training/u_lane0/back[1][61]`` SE). The retry routine took the wires of the 34 nets around
them off and routed again; that try started at 2,941 violations and reached 1,296 after its
second pass. It was stopped by hand, about 2 h after the route began, because neither it nor a
sign-off could end within the time left. The round has no GDS and no sign-off; ``make -f
flow/flow.mk top-eco2`` starts it again from its repair stamp.
