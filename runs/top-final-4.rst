top-final-4: the top on the mended clock step, routed
=====================================================

The top of top-cts-fix-1 (commit c3db24f's clock step: the tree builder's copy of a gate-branch
buffer joined, names without a stray escape, no net bearing a port's name; lane-rebuild-1's
views) was taken on from its tree database through global routing, the hold stage, detailed
routing and the final stage at 12 threads (``make -f flow/flow.mk top-final NUM_CORES=12``,
commit 1e1bf19's flow; floorplan, placement and the tree were unchanged and skipped).

Global routing and the hold stage
---------------------------------

Global routing took 599 s, without overflow. The hold stage took 953 s::

    Top hold: shift mode at FF, before repair       worst slack min -132.9, tns min -195539.8
    [INFO RSZ-0046] Found 6082 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8700 hold buffers.
    Top hold: functional mode at FF, before repair  worst slack min -2.5
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Top hold: 8702 cells added or resized in both passes
    max displacement 43.2 u

top-final-3's shift pass found 5,971 endpoints with a total of -98,631 ps and inserted 6,566
buffers; its functional pass took 34. The worst endpoints are now the D pins of lane 3's DFI
slice behind the ``dfi_wrdata_l3`` ports (-132.9 ps): in shift mode the ports' budgets count from
scan_clk's mean register arrival, which the SDC takes from sign-off's ``at_mean_arrival``, here
the clock pin of ``u_apb_regfile/cfg_init_wait[10]`` at 324.5 ps (FF, placement estimate), while
that slice's clk_q leaf comes at 468.2 ps. Why the reference register and the total moved
against top-final-3 was not traced. Global routing after the stage, without overflow: M2
32.28%, M3 37.34%, M4 30.83%, M5 21.17%, M6 23.44%, M7 2.79% (top-final-3: 31.58, 35.92, 29.50,
20.50, 23.72, 3.11).

The clock step reads divided clocks 38 ps early
-----------------------------------------------

A session on this build's ``4_cts.odb`` read every register's clock arrival at SS on the
placement estimate, once with the slow corner alone and once with both corners loaded, as the
tree stage's session holds them (``CORNERS = slow fast``)::

    domain     registers   slow alone: min  mean   max    both loaded: min  mean   max
    clk_h      5,192                  522.3 540.0 585.8                 484.1 501.4 546.9
    clk_q      3,517                  573.6 597.3 649.4                 536.4 559.9 611.4
    clk_phy       41                  489.2 491.8 493.9                 489.2 491.8 493.9
    pclk         321                  370.0 383.9 392.6                 370.0 383.9 392.6

The lane pins (undivided, 363.9 to 376.6 ps) read the same in both. With both corners loaded, a
divided clock's arrival at SS reads 37 to 39 ps early, so the clock step, which balances in the
tree stage's session, put every divided register tree about 38 ps after its target (the lane
pins plus the lane trees' share), and its own balance lines (clk_h mean 500.6 ps, target 492.0)
show the mixed figures. Sign-off times one corner a session.

What routing does to the trees (top-final-3)
---------------------------------------------

A session on top-final-3's routed database read each register's clock arrival at SS on the
placement estimate and on the extracted SPEF (slow corner alone). Extracted minus estimated:

=================  =========  ================================
clocks             registers  extracted minus estimate (ps)
=================  =========  ================================
clk_h_l0 to l3     4,879      +20.4 to +28.4 (means by lane)
clk_q_l0 to l3     2,583      +20.9 to +31.0
clk_h (shared)     185        -17.0
clk_q (shared)     934        +2.7
clk_phy            41         -18.2 to +26.8
pclk               321        -42.1
=================  =========  ================================

The lane pins moved by +24 to +28 ps as well (extracted 385.0 to 405.7 ps), so the trees on the
lane taps kept their place against the lane registers, while the shared tap came 45 to 50 ps
early (tap latency 275.3 ps against 320.1 to 325.6). Against the targets on extracted figures
(lane pins plus the lane trees' share: clk_h 515.9, clk_q 568.4, clk_phy 520.9 ps), the lane
taps' clk_h trees came 38 to 61 ps late and their clk_q trees 46 to 56 ps late: the clock
step's 38 ps, and the rest from routing.

The ECO stage's trim pass
-------------------------

The top's ECO stage now starts with a trim pass (``flow/scripts/top_eco_trim.tcl``, ECO pass
``trim:slow``): in a session with the slow corner alone on the routed top's SPEF it reads each
register tree's mean arrival against its target, takes the clock step's delay stages out of
each late tree's head chain (13 ps a stage, at most 6 a tree, the last stage that drives the
tree stays), then out of the leaf chains of leaves that are still late, and puts stages in at
the head of an early tree. The divider sets' register branches are left as they are, since
their registers time the gates' enables. The taps are reported and left: with stages ahead of
the shared tap, its divided trees would come late, and the shared clk_q tree (869 registers) has
no head stage to take out.

Tried on top-final-3's final database and SPEF (scratch copies, before the forwarded clocks'
part was added): 116 head stages and 154 leaf stages out of 75 trees and 70 leaves, setup at SS
unchanged at -17.9 ps (the divider clear net). A fresh session on the trimmed database with the
old SPEF (the changed nets partly annotated) read at SS:

=================  ===============================  ===============================
clocks             top-final-3 routed (min-max)     after the trim pass (min-max)
=================  ===============================  ===============================
clk_h, all         489.1 to 617.7, skew 128.6        489.1 to 603.0, skew 113.9
clk_h_l0 to l3     means 559.0 to 569.5              means 532.6 to 548.2
clk_q, all         581.9 to 686.1, skew 104.2        540.5 to 646.7, skew 106.2
clk_q_l0 to l3     means 614.1 to 624.7              means 559.1 to 565.5
clk_dfi_a, b       21.3, 28.2 ps before the regs     16.8, 7.5 ps before the regs
=================  ===============================  ===============================

The means come to their targets (clk_h 515.9, clk_q 568.4 ps), while the spread inside the
trees stays: the latest leaves have no stage left to take out (the 144-register trees of
``u_training/u_laneN/_11258_`` have none or one, and the shared clk_q tree's head has none).
A tree stage with the slow corner alone would avoid the 38 ps at its cause; a trial with
``CORNERS = slow`` for the tree stage stopped in the trunk script, which reads the fast corner
too (``FLW-0987 Clock trunk: no clk_phy arrival at ... (fast)``), so the tree stage still
balances in its two-corner session and the ECO stage trims.

Clock figures of the routed top before its ECO
----------------------------------------------

``make -f flow/flow.mk top-clocks`` and ``top-trunk`` on this build's ``6_final.odb`` and SPEF:

- clk_h skew 121.8 ps at SS (90.8 at FF), clk_q 110.9 ps (133.6 at FF), limit 80; clk_phy
  58.9 ps, pclk 49.1 ps.
- Ratio crossings among the top's registers: clk_h to clk_q 147.2 ps and clk_q to clk_h 169.0
  ps at SS, limit 100.
- Taps: lane taps 327.2 to 335.2 ps, shared tap 269.4 ps at SS (spread 65.8 ps, limit 20).
- The twelve lane pins 395.6 to 415.1 ps at SS (19.5 ps, limit 20), each lane's three within
  13.8 ps (limit 15); clk_dfi_a and clk_dfi_b leave 21.6 and 20.0 ps before their DFI
  registers' mean at SS (limit 30).

The ECO stage (top-eco-2)
-------------------------

``make -f flow/flow.mk top-eco NUM_CORES=11`` (commit a537839's stage), beside a partial
sign-off of this build at 3 cores::

    Top ECO trim: lane taps 335.2 329.3 327.2 328.0, shared 269.4 ps at SS, extracted
    Top ECO trim: 114 head stages taken out and 2 put in on 76 trees, 181 leaf stages taken out on 73 leaves
    Top ECO trim: clk_dfi_a left at 608.6 ps at SS, its DFI registers' mean 572.3 ps, 3 stages out
    Top ECO trim: clk_dfi_b left at 607.1 ps at SS, its DFI registers' mean 569.8 ps, 3 stages out

    pass            before: hold, setup (ps)   after       cells
    trim:slow       -28.1, -57.0               (no repair)  439
    clock:typical   -48.4, +49.5               (no repair)  135 (54 slow clock nets split)
    shift:fast      -55.9, +611.8              +5.0         958
    func:fast       -1.7, +123.4               +5.0         1
    shift:slow      +17.4, +391.9              +17.4        0
    func:slow       +8.4, -57.0                +10.6 setup  83

The shift pass at FF took 958 cells where top-eco-1 (top-final-3, no trim) took 2,007. The
routing step then stopped at once: the trim pass had listed chain stages that it took out right
after (``FLW-0998 Top ECO: the repair passes' cell clkbuf_leaf_0_shared_clk_q_part1_delay2 is
gone``). The trim pass now leaves such cells out of its list, and the routing step and the final
report were run again by hand on the passes' database with the cell list less those 169 names
(1,392 cells): legalisation moved cells up to 52.1 um; 2,579 nets were rerouted and the wires of
8,285 more on the changed cells' row neighbours taken off.

The routed picture ``lobsterpot_phy_routed.png`` is this build's, before its ECO stage.

Sign-off of the routed top before its ECO (signoff-top-3a)
----------------------------------------------------------

``signoff run -j 3 -D layout=base signoff/lobsterpot_phy.toml --only`` with every group but drc,
bench, gatesim, coverage, mutants, design and goals, on this build's final database, beside the
ECO stage:

- structure, equiv, rtl and crossings pass but for their pending rows, which had nothing left
  under them and are gone: no open clock buffer input, no loop or fighting driver at the
  forwarded clock ports, all 9,083 registers pair with the RTL and the synthesised netlist.
- placement, size, grid, LVS, parasitics, corners, power, IR (VDD 1.79%, VSS 1.56%), routing
  and macros pass.
- electrical: the divider clear net, 1.32 ns slew on 197 pins at SS (``clear_pipe[0]/D``), and
  three pins over their capacitance limits (``u_shared_set/clear_pipe[1]`` QN 54.65 fF against
  46.08, ``hold17781/Y`` 27.53 fF against 23.04).
- slack: setup -57.0 ps at SS on two endpoints of that net; hold func -18.0 (SS, 110
  endpoints), -36.9 (TT, 320), -55.4 ps (FF, 739); shift -18.0 (SS, 110), -40.3 (TT, 336), -73.7
  ps (FF, 1,023); shift output hold -20.2 (TT) and -40.6 ps (FF) on 33 ``apb_prdata`` ports,
  from ``u_apb_regfile/prdata[13]``.
- clocks: clock-pin slew at TT 175.7 ps on 477 of 9,071 pins (limit 60), worst at
  ``u_clock_reset/u_rst_shared_h/sync_rst_n``; everything else in the group passes.
- constrained, exceptions, sdc and levels pass: every register clock pin takes a clock (128
  did not on top-final-3). The run took 88 min at 3 cores; its verdict line::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 15 passed; failed: equiv, rtl, structure,
    crossings, slack; open: clocks, electrical; not applicable: antenna; not run: design, bench,
    coverage, mutants, gatesim, frozen, drc, rebuilt, goals, faults, record

  (equiv, rtl, structure and crossings fail only on the rows that are now gone.)

The ECO stage's routing, run again
----------------------------------

With the neighbours' wires taken off as well, the first pass ended with 27,454 violations (41
min) and the second with 4,326, near a route of the whole top (25,500 and 6,443 in this build's
own routing): freeing every net on a cell beside a changed one reaches most of the north
strip. Freeing them only after a DRT-1231, on the failing cell, would keep the first pass as
small as top-eco-1's (7,826) at the risk of starting again.

Its detailed routing then reached zero violations in its twelfth pass, 2 h 41 min at 11
threads (27,454 / 4,326 / 3,304 / 1,090 / 159 / 34 / 5 / 1 / 1 / 1 / 1 / 0), and the step
added the M8 straps (18 and 1,080 V7 and V8 arrays a rail); the final report and GDS followed
(make's exit status 0 at 09:39). No sign-off of the ECO'd top has run. The project's scripts on
it:

- ``scripts/clock_report.tcl`` and ``scripts/flat_timing.tcl`` stop: 1,074 drivers without
  parasitics in the ECO'd top's SPEF (``eco/6_final.spef``); which drivers was not read, so the
  trim pass's effect on the extracted trees is not yet measured.
- ``scripts/trunk_report.tcl``: taps 326.8 to 335.5 ps and shared 268.9 ps at SS (spread 66.6
  ps), the twelve lane pins 20.4 ps (limit 20), each lane's three within 13.9 ps, clk_dfi_a and
  clk_dfi_b 16.9 and 14.0 ps before their DFI registers' mean (21.6 and 20.0 before the ECO).
- ``make check-slvt``: 0.72% of 181,328 cells (four lanes and the ECO'd top), limit 35%.
- ``make check-scan``: 40 of 40 chains shift (placed netlists, unchanged).
