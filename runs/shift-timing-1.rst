shift-timing-1: registers behind clock gates timed in shift mode
================================================================

Flat timing (``make -f flow/flow.mk flat-timing`` at 4 threads, output in a scratch build
folder) on the final netlists and SPEF of top-route-2 and lane-eco-2, and the shift passes of
the top's hold stage and of the lane's ECO run directly as openroad sessions in a scratch work
folder (the top's on ``5_1_grt_setup.odb`` of top-route-2 without its repair, the lane's on the
routed lane of lane-route-1 with its repair; the top with the lane views of lane-route-1, as
its stage had them), each once with the scripts before this change and once after. No layout of
the build was rewritten.

Cause
-----

The shift SDCs hold test_mode and scan_en at 1, and with them the test enable SE of every
clock gate (ICGx1_ASAP7_75t_R). The kit's Liberty times CLK to GCLK of its ICG cells with three
arcs: a default arc without a condition, the only one that has a rise, and two falling-only
arcs (``combinational_fall``) under ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA disables
a default arc whenever another arc between the same pins has a condition that evaluates to 1
under the constants. It evaluates the condition as a whole, so ``(ENA) + (!ENA * SE)`` is 1 with
SE at 1 although ENA comes from a register. What is left passes falling edges only. A
register behind such a gate still lists the clock (so the old count of unclocked registers read
0), but its rising edge never arrives and none of its setup or hold checks exists. The same
happens with ENA held at 1. Sign-off times these registers (``signoff help closing``, asap7).

The small case ``tests/cases/clock_gate_held_open.v`` (one gate, its enable register, a
register pair across it; ``sta -no_splash -exit tests/cases/clock_gate_held_open.tcl``) shows
it at SS::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.50:15.35
      v -> v 14.65:15.34
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.40:15.08
    info  stock Liberty, test_mode 1: rising arrival -INF at u_capture/CLK, hold slack INF at u_capture/D

On the routed top, flat, in the shift session at SS with the stock Liberty, all 190 gates (78
in the top, 28 in each lane) passed no rising edge, and 33,290 of the 33,609 register clock pins
that had a clock took none. ``u_core_regs/u_req_sync/stage1$_DFF_P_/CLK``, behind
``u_clock_reset/u_shared_set/u_gate_q/u_icg``, had a falling arrival of 5,786.9 ps and no rising
one, and ``report_checks`` found no path into its D pin.

Fix
---

The shift-mode sessions read the ICG cells from temporary copies of the kit's libraries in which
the falling-only arc under ``(ENA) + (!ENA * SE)`` has no condition
(``flow/scripts/shift_liberty.tcl``). That arc then always counts, the default arc is no longer
disabled, and SE keeps its constant, so every other arc and check reads as before. A flow
SDC that leaves SE free was not taken. In the top, SE is the test_mode port on the 16 divider
gates and scan_en on the other 62, through the buffer tree that also drives the scan flops' SE,
so case analysis on the ports cannot free SE alone. A free SE would also bring in the gate's arcs
and checks under ``!SE``. The copies are made and deleted by each session and
checked to have exactly one such arc for each ICG cell, so a changed library stops the session.
They are read by the shift pass of the top's hold stage (``flow/scripts/top_eco_hold.tcl``), by
the lane ECO's shift pass (through ``flow/scripts/lane_eco_load.tcl``, which
``lane_eco_shift.tcl`` sources) and by the shift sessions of ``scripts/flat_timing.tcl``.
Functional sessions read the stock files. The sign-off SDCs still hold test_mode and scan_en.

On the top's netlist with the shift SDC, ``report_disabled_edges`` lists 102,930 arcs with the
stock files and 102,852 with the copies. The 78 that differ are exactly the default CLK to GCLK
arcs of the top's gates (``CLK GCLK constant SE=1``). The small case times the register behind
its gate with SE held at 1 exactly as with SE left free (hold slack 51.98 ps, equal rising
arrival), and with SE held at 0 alike with either file.

``scripts/flat_timing.tcl`` no longer ends a shift session with its ``incomplete`` FAIL line.
Each session now fails if any register clock pin that has a clock takes no rising edge, and 0
were found in all four sessions. ``flow/flow.mk`` lists the new script as an input of the
``lane-eco-shift`` and ``top-hold`` stages and keeps it out of the scripts that the other stages
hash.

Results
-------

Flat timing in shift mode after the change::

    PASS  shift slow  setup WNS 125.4 ps, TNS 0.0 ps, 0 of 71885 endpoints failing
    FAIL  shift slow  hold worst -336.1 ps, 1618 of 71885 endpoints failing
    info  shift slow  worst hold path u_apb_regfile/hs_req$_SDFFE_PN0P_/QN to u_core_regs/u_req_sync/stage1$_DFF_P_/D
    PASS  shift slow  0 register clock pins with a clock take no rising edge
    PASS  shift fast  setup WNS 188.9 ps, TNS 0.0 ps, 0 of 71885 endpoints failing
    FAIL  shift fast  hold worst -307.5 ps, 4583 of 71885 endpoints failing
    info  shift fast  worst hold path u_apb_regfile/hs_req$_SDFFE_PN0P_/QN to u_core_regs/u_req_sync/stage1$_DFF_P_/D
    PASS  shift fast  0 register clock pins with a clock take no rising edge

The worst hold path at SS is the one that sign-off failed (signoff-top-1), with the same
slack. In test mode the pclk register takes scan_clk through the APB mux alone, and the capture
register through the root mux, the clk_phy trunk, the shared set's clk_q gate and its tree::

       0.5  320.0 ^ u_apb_regfile/hs_req$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.1  413.2 v u_core_regs/u_req_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      35.9  346.6 ^ u_clock_reset/u_shared_set/u_gate_q/u_icg/GCLK (ICGx1_ASAP7_75t_R)
       2.8  732.9 ^ u_core_regs/u_req_sync/stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -336.1   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - sign-off (signoff-top-1)
   * - flat, shift SS, setup
     - +292.0
     - +125.4
     - passes
   * - flat, shift SS, hold
     - +35.0, 0 endpoints failing
     - -336.1, 1,618 of 71,885
     - -336.12, 1,735 of 20,194
   * - flat, shift FF, setup
     - +561.2
     - +188.9
     - passes
   * - flat, shift FF, hold
     - +11.5, 0 endpoints failing
     - -307.5, 4,583 of 71,885
     - -307.53, 4,588 of 20,194
   * - flat, func SS and FF
     - -22.3 setup, -107.5 hold
     - unchanged
     -
   * - top hold stage, shift pass, FF, before repair
     - -239.6, TNS -2,776.4
     - -546.0, TNS -418,655.3
     -
   * - lane ECO, shift pass, FF, before repair
     - -16.6, TNS -254.6, 329 endpoints under the 5 ps margin
     - -10.2, TNS -644.0, 1,411 endpoints under the 5 ps margin
     -
   * - lane ECO, shift pass, after repair
     - +5.0, 342 hold buffers
     - +5.0, 197 hold buffers
     -

Sign-off counts endpoints of the top with the lanes read from their views, and flat timing
counts the lanes' own, so only the slacks compare. The setup slack in shift mode is smaller
after the change because paths behind the gates are now timed. The worst is lane 0's Gray
pointer into its first synchroniser stage against its 250 ps bound, with the 125.4 ps it has in
functional mode too (flat-timing-1). In the lane's shift pass the worst miss before repair got
smaller although more endpoints miss. The port budgets count from the mean clock arrival at the
registers, which now takes in the 4,041 of the lane's 6,133 register clock pins that had no
rising edge before. The input delay of the worst port path now refers to a register behind a
gate (``u_wr_path/u_coarse_delay/entry_data[217]``) in place of
``u_wr_path/u_burst_stage/in_data[3]``, so every port path of the lane moved. The functional
sessions gave the figures of flat-timing-1 to the digit.

The failing case of the flat timing (``make -f flow/flow.mk flat-timing-case``, lane 3's clk_h
gate made 300 ps slow) still fails as it must::

    FAIL  func slow  clk_phy to clk_h arrival difference 270.1 ps over 648 register pairs, limit 100 ps, worst u_lane3/u_rd_path/u_gearbox_h/held_word[33]$_SDFFE_PN0N_ (clk_phy 515.0) to u_lane3/u_rd_path/u_gearbox_h/pair[33]$_SDFF_PN0_ (clk_h_l3 785.0)

Not done or not checked
-----------------------

The top's hold stage and the lane's ECO were not run as stages, so the routed top and the
lane in the build still carry the hold repair of the shift passes that did not see these
registers. The stamps of the lane's ECO stages and of the top's hold stage are stale with this
change: the next ``make`` runs the lane ECO and its views again, and the top from the first
stage that reads those views. Sign-off was not rerun.

The top's shift pass was also run with its repair, in a scratch folder and with the lane views
of lane-eco-2 (the build's base lane views were being rewritten by another run at the time). It
stopped on the buffer limit, so the ``top-hold`` stage will stop there too until the shift-mode
skew is reduced::

    Top hold: shift mode at FF, before repair
    worst slack min -546.0
    tns min -417065.3
    [INFO RSZ-0046] Found 11098 endpoints with hold violations.
        final |       0 |   10727 |            0 |    +2.8% | -511.167 | -212112.359 | u_core_regs/cfg_train_seed[23]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 10727 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The largest misses run from the pclk registers, which take scan_clk through the APB mux, to
registers behind the divider gates, which take it some 400 ps later (320.0 against 732.9 ps on
the worst path at SS). The flat misses in shift mode split as follows (endpoints under 0 ps,
worst slack in ps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - SS
     - FF
   * - D pins of the top's scan flops
     - 1,111, -336.1
     - 2,509, -307.5
   * - SI pins of the top's scan flops
     - 394, -104.2
     - 1,562, -107.5
   * - APB read outputs (apb_prdata, apb_pready, apb_pslverr)
     - 34, -153.6
     - 34, -139.6
   * - other outputs (clk_dfi_a, clk_dfi_b, scan_out[0])
     - 3, -91.6
     - 3, -88.1
   * - SRAM inputs in u_training
     - 77, -17.3
     - 369, -68.7
   * - D pins in the lanes
     - none
     - 106, -4.0

The D pins are not selected while scan_en is 1. The SDFHx1 Liberty checks D under ``!SE`` and
also by a default check that no constant disables, so sign-off and the flow both time them, and
hold buffers on these paths serve no shift cycle. Whether sign-off should keep them was not
examined. The SI misses and the output misses are real shift paths.
