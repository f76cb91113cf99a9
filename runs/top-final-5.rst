top-final-5: the top rebuilt on a new machine
=============================================

The top was built from commit 8086227 on the lane views of lane-rebuild-2:
``make -f flow/flow.mk top-hold NUM_CORES=6`` beside the padding trial (top-padding-trial-1),
then ``make -f flow/flow.mk top-eco NUM_CORES=14`` for detailed routing, the final stage and the
ECO stage, with nothing else running but short report sessions.

==============================  ==========  =======
stage                           time        threads
==============================  ==========  =======
synthesis                       2 min 39 s  6
floorplan                       2 min 30 s  6
placement                       11 min 37 s 6
clock tree                      13 min 24 s 6
global routing                  10 min 14 s 6
hold stage                      13 min 35 s 6
detailed routing and fill       2 h 17 min  14
==============================  ==========  =======

Every stage through the hold stage repeats top-final-4, although that build ran them at 12 and
14 threads: the hold stage's shift pass found 6,082 endpoints and inserted 8,700 buffers, its
functional pass 2, with a largest move of 43.2 um; detailed routing took the same thirteen passes (25,500, 6,443, 5,526, 641, 191, 104, 40, 37, 33,
33, 1, 1 and 0 violations), 2 h 11 min of routing at 14 threads against 2 h 59 min at 12, with a
peak of 30.6 GB.

The clock report on the tree database (placement estimate, one corner a session)::

    PASS  slow  clk_h skew 63.6 ps, limit 80 ps
    PASS  slow  clk_q skew 75.8 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 105.1 ps over 13843 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 114.1 ps over 15583 register pairs, limit 100 ps
    FAIL  fast  clk_q skew 82.4 ps, limit 80 ps

The trunk report passes at both corners: taps 2.7 ps apart at SS, the twelve lane pins within
12.7 ps, the forwarded clocks 27.6 and 21.4 ps before their DFI registers' mean.

Where the routed clock wires run
--------------------------------

The tree stage and the hold stage estimate clock wires as M5
(``set_wire_rc -clock -layer M5``: 0.0193 ohm and 0.172 fF per um in the platform's table). A
session script summed the routed clock nets' wire by layer in ``5_route.odb`` (2,480 nets,
42,630 um): M2 15.9%, M3 33.3%, M4 27.0%, M5 16.4%, M6 5.5%, M7 1.9%. Weighted by the same
table, that is 0.0290 ohm and 0.172 fF per um: the capacitance matches the estimate and the
resistance is half as large again. This fits the routed lane-tap trees coming 20 to 31 ps after
their estimate (top-final-3), and it is a cause that the tree stage can act on: either
estimate with the routed mix, or keep the clock nets on M4 and above in global routing so that
the M5 estimate holds.

Clock layers at global routing (a session trial on this build's ``4_cts.odb``, 2 threads each):
the top's global route repeated with its layer adjustments, once as the flow runs it and once
with ``set_routing_layers -signal M2-M7 -clock M4-M7``. The two routes came out identical
(757,072 um, the same demand on every layer; 1,648 of the 2,480 clock nets are non-leaf nets of
signal type CLOCK), so the installed global router does not act on the clock range here, and
that way is closed. The clock report on the first route's own layers
(``CLOCK_ESTIMATE=global_routing``, new in ``scripts/clock_report.tcl``; it stops on a
database without guides, seen on ``4_cts.odb``) sits between the tree stage's estimate and the
routed figures of top-final-4::

    PASS  slow  clk_phy skew 21.3 ps, limit 80 ps
    FAIL  slow  clk_h skew 87.5 ps, limit 80 ps
    FAIL  slow  clk_q skew 83.7 ps, limit 80 ps
    FAIL  slow  clk_h to clk_q arrival difference 125.7 ps over 13843 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 121.6 ps over 15583 register pairs, limit 100 ps
    PASS  fast  clk_h skew 64.8 ps, limit 80 ps
    PASS  fast  clk_q skew 76.6 ps, limit 80 ps
    FAIL  fast  clk_h to clk_q arrival difference 110.7 ps over 13843 register pairs, limit 100 ps

A session script listed each register's arrival at SS with its chain of clock drivers. The
trees' means lie where the clock step aims them (clk_h 572.8 ps, clk_q 631.7 ps: 59 ps apart,
against the 48 ps between the lanes' own means), and most trees keep within 10 to 25 ps of their
mean. The worst crossings come from single leaves: on the shared clk_q tree the leaves of its
third part reach 666 to 674 ps and two leaves of its first part carry seven delay stages (660 to
662 ps), the core registers' read-data gate's leaves carry two to four (655 to 676 ps), while
the leaves below training lane 0's synthesis gates and the sequencer's push-data gate stay at
549 to 552 ps. The crossings' 100 ps leave each tree about 25 ps on either side of its target,
so leaf chains set on the placement estimate need trimming on figures that hold after routing.

The same listing on the routed, extracted ``6_final`` of this build (before its ECO) against
the global-route estimate, register by register at SS: routed minus estimate is -4.5 ps on
average for clk_h (spread 10.7 ps) and -3.6 ps for clk_q (14.9 ps), but single branches move far
more. The core registers' read-data gate's second leaf (``hs_rdata``, ``hs_error``) comes 75 ps
earlier once routed, and the APB registers' leaf with four stages 69 ps earlier (pclk is 45 ps
earlier on average), while the shared clk_q tree's third part comes up to 23 ps later (689 to
694 ps, the routed clk_q maximum). Routed, clk_h spans 500.3 to 622.1 ps and clk_q 583.3 to
694.2 ps. The global-route estimate is therefore no ground for trimming either; the ECO stage's
trim pass, on the extracted parasitics, is.

ECO stage
---------

The repair passes (``eco_repair``, 14 threads, about 12 minutes in all) repeat top-eco-2's: the
trim pass takes 114 head stages and 181 leaf stages out and puts 2 in; the clock pass clones 54
leaf drivers and moves 27 registers; the shift pass at FF inserts 958 hold buffers (1,157
endpoints, worst -55.9 ps before); the functional pass at FF one; the shift pass at SS none; the
functional pass at SS takes setup from -57.0 to +10.6 ps with 83 cells. The passes now also
list every net whose pins they changed (135, 161, 1,881, 2, 0 and 109). The routing step opens
2,626 nets (top-eco-2: 2,579 and, beforehand, 8,285 neighbours') and routes with the other
wires kept.

Its first three passes left 6,094, 1,169 and 1,027 violations (top-eco-2: 27,454, 4,326 and
3,304) in about an hour at 14 threads; the fourth was running when the session that ran the
build ended.

Run again from the ``eco_repair`` stamp (14 threads), the routing step repeated those passes
exactly and went on: 6,094 / 1,169 / 1,027 / 170 / 88 / 44 / 39 / 39 / ... / 0, 1 h 56 min of
detailed routing (the last passes ran on one or two threads, on a knot of training lane 0's
root clock nets near (47.9, 127.6) um). The new check then stopped the stage::

    [ERROR FLW-0983] ECO route: 1074 signal nets without wires, first u_training/u_lane2/net19241 ...

These are the nets that the repair passes made (the hold buffers' outputs, the setup pass's and
the clock pass's new nets): 1,076 of the 2,626 rerouted nets had no global route. The global
router starts in the routing session from the database and knows only the nets it holds then,
so reconnecting a pin of a net made in an earlier session does not mark it for the incremental
route; the detailed router passes over a net without a guide. A session probe on
``eco_repaired.odb`` showed it: after ``global_route -end_incremental`` the same 1,076 nets had
no guide; with each of them made again inside the incremental window (same name and signal
type, its pins moved over), 2 remained, two cloned clock leaf drivers of the clock pass that
drive nothing. The 1,074 drivers without parasitics that stopped the clock report and flat
timing on top-eco-2 were these nets. The routing step now makes such nets again before the
incremental route, and writes its database before the check, so that an open net can be looked
at without routing again.

The routing step run again with that change (commit 773758d; the repair passes ran again, as
the stage hashes the script, and repeated their figures; 14 threads): 2,626 nets rerouted,
1,076 of them made again for the global router. With the repair passes' 1,074 nets now routed
as well, the first try left 9,857 and 1,565 violations and stopped on DRT-1231 (no access point
on ``u_apb_regfile/prdata[21]$_SDFF_PN0_/SE``); with the wires of 15 nets around that cell
taken off, the second try's passes left 11,192 / 2,871 / 2,572 / 1,639 / 1,478 / 1,414 / 1,405
/ 1,386 / 1,367 / 1,315 / 1,311 and then 1,305 ten times. The 1,305 lie mostly in one knot: 336
in the 20-um square at (40, 120) um and 88 below it, on M2 (601) and M3 (227), Metal Spacing
(735) and shorts (278), between the power rails (VDD 209, VSS 160) and the root clock nets of
training lane 0's synthesis gates (``clknet_0_u_training/u_lane0/_05824_`` and four more, 35 to
66 each), which carry the tree builder's double-spacing rule; the same nets held the last 39
violations of the run before the fix. The routine then took the wires off the 752 nets named
in them and routed again, three times: each try came back to exactly 1,305 (10,195 ... 1,305
and 10,137 ... 1,305), since the rails, which cannot move, are in most of them. The stage was
stopped by hand in its fifth try, after about 5 h 50 min of routing; the ECO'd top has no GDS,
SPEF or sign-off. Taking off the wires of the named nets does not help where one side of a
violation is a power rail: the routine should stop after a try that ends where the one before
it did.

What this shows for the next build: the knot is the north strip's densest corner, where training
lane 0's gated root nets with their non-default rule meet the rails; the ECO's new cells (958
hold buffers in the shift pass) land in the same rows. Either the training lane's gates move out
of that corner (the plan's floorplan work on the strip), or those root nets lose the rule there.
Neither has been tried.

top-eco-3: the ECO stage routes the whole top again
---------------------------------------------------

Since a route that keeps the other nets' wires came back to the same 1,305 violations four
times, the routing step now takes the wires off every signal net and routes the whole top again
from a fresh global route, on the placement that the repair passes left (commit e2a7873,
``TOP_ECO_ROUTE_WHOLE=1``; the repair passes moved to ``flow/scripts/top_eco_repair.tcl``, so
they ran once more, as the stage hashes its script, and repeated their figures: 1,392 cells
added or resized, the shift pass at FF 958). ``make -f flow/flow.mk top-eco NUM_CORES=14``, with
a CI run and short report sessions beside it.

The global route of the ECO'd top has no overflow; against the base layout's global route (before
its hold stage) every layer's use rises by 0.6 to 2.6 points, most on M5 and M6, from the hold
stage's and the ECO's buffers::

    layer   ECO'd top        base, before the hold stage
    M2      31.94%           31.03%
    M3      36.94%           36.29%
    M4      30.84%           29.34%
    M5      21.94%           19.33%
    M6      24.04%           22.54%
    M7       3.04%            1.68%
    total   22.10%, 818,656 um, 66,317 nets    20.63%, 759,421 um, 56,842 nets

Detailed routing reached zero violations in ten passes (26,157, 6,837, 5,855, 793, 151, 49, 31,
16, 16 and 0), 2 h 37 min at 14 threads (the base route: thirteen passes, 2 h 11 min), peak
32.1 GB; every signal net with two or more pins has wires, and the antenna check finds no
violation. The retry routine was not needed. A rule that stops it after a try that ends where the
one before it did is not in it yet: the routine is shared with the lane's ECO stage, which
hashes it, so changing it rebuilds the lane and with it the whole top; it waits for the lane's
next rebuild.

signoff-top-4: the whole sign-off run on the ECO'd top
-------------------------------------------------------

``signoff run -j 9 --record signoff/lobsterpot_phy.toml`` on the GDS of top-eco-3 (the lane of
lane-rebuild-2), beside the project's own reports, 51 min::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 26 passed; failed: slack; open: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Every group passes but three: placement, size, design, structure, grid, crossings, equiv,
parasitics, bench, corners, coverage, macros, LVS, power (67.6 mW), IR, routing, rtl, gatesim,
DRC, mutants, exceptions, constrained, sdc, levels and goals. Against signoff-top-3a (the routed
top before its ECO):

- IR: VDD 1.14% (8.0 mV at lane 3) and VSS 1.03% (7.2 mV at lane 1), against 1.79% and 1.56%;
  the ECO's M8 straps at 5.4 um are measured now. Limit 2%.
- Shift output hold on the 33 ``apb_prdata`` ports passes (-40.6 ps at FF before); the two
  pending rows are gone.
- Hold: func -27.2 ps at FF on 191 endpoints (-55.4 ps on 739 before), shift -27.2 ps on 196
  (-73.7 ps on 1,023), -9.0 ps on 8 at SS and -13.5 ps on 18 at TT. The repair passes repaired
  to +5 ps on the base route's parasitics, with the nets of the trim and clock passes on
  estimates; the whole route moved them by up to 32 ps.
- Setup: -802.6 ps at SS on 7 endpoints and -196.6 ps at TT on 2, all into the divider sets'
  ``clear_pipe[0]`` (-57.0 ps on 2 before). The ECO's setup pass ran ``repair_design`` with the
  kit's hold buffers allowed, since the passes allow them for hold, and it put 48 HB1xp67 in as
  wire repeaters (``wire19976`` to ``wire19978`` on the clear net, 0.86 to 0.98 ns edges);
  electrical fails on the same cells (slew on 164 pins at SS, worst 1.017 ns on
  ``clear_pipe[0]/D``; capacitance on 13 pins, worst ``wire19976/Y`` 51.5 fF against 23.04).
- Clock-pin slew at TT: 178.7 ps on 63 of 9,071 pins, against 175.7 ps on 477. The clock pass
  split the 54 leaves over 55 ps; the worst pin is still the shared clk_h reset synchroniser,
  at the far end of a 12-sink leaf net whose BUFx16f driver (``wire10292``) has 10.8 ps at its
  output and 171 ps at the pin on the base layout (a session probe at TT with the base SPEF,
  which also counts the 477 pins).

The project's own reports on the same layout (``make -f flow/flow.mk top-clocks``,
``top-trunk``, ``flat-timing``, ``make check-slvt``)::

    FAIL  slow  clk_h skew 104.2 ps, limit 80 ps
    FAIL  slow  clk_q skew 136.1 ps, limit 80 ps
    PASS  slow  clk_h insertion 504.6 to 608.8 ps over 5192 registers, limit 714 ps
    PASS  slow  clk_q insertion 544.6 to 680.7 ps over 3517 registers, limit 714 ps
    FAIL  slow  clk_h to clk_q arrival difference 172.8 ps over 13843 register pairs, limit 100 ps
    FAIL  fast  clk_q skew 130.2 ps, limit 80 ps
    FAIL  slow  tap spread 71.2 ps, limit 20 ps
    FAIL  slow  twelve lane clock pins from 391.2 to 413.2 ps, spread 22.0 ps, limit 20 ps
    PASS  slow  clk_dfi_a leaves at 551.0 ps, its 1230 DFI registers' mean 571.7 ps, offset -20.7 ps, limit 30 ps
    FAIL  func slow  setup WNS -802.5 ps, TNS -2242.2 ps, 8 of 71981 endpoints failing
    FAIL  func fast  hold worst -27.2 ps, 487 of 71981 endpoints failing
    PASS  func slow  clk_phy skew 97.6 ps over 3413 registers, limit 100 ps
    FAIL  func slow  clk_q skew 136.1 ps over 15617 registers, limit 100 ps
    PASS  func slow  clk_q to clk_h, top into lanes arrival difference 61.2 ps over 24 register pairs, limit 100 ps
    PASS  SLVT share of the block 0.72% of 181,328 cells, limit 35%

Flat timing now runs on the ECO'd top (the 1,074 drivers without parasitics of top-eco-2 are
routed) and agrees with sign-off on the worst setup and hold. Divided-clock insertion passes
for the first time (739 ps before). The trim pass put the lane taps' trees on their targets, but
the shared clk_q tree (869 registers, mean 628.5 ps against 575.7) has no head stage to take
out, so clk_q skew rose from 110.9 to 136.1 ps: the spread is the tree stage's, not the ECO's.

What this run decided: the whole-top route closes the routing of the ECO, and the remaining
misses are of two kinds. Hold, setup and electrical come from the ECO's own passes and go to a
second round on this layout's parasitics with the other wires kept (commit 92d9102, top-eco2;
in their sessions its setup pass takes the clear net from -802.5 to +10.4 ps and its shift pass
at FF hold from -27.2 to +5.0 ps with 368 cells; its setup pass still allows the hold buffers
in ``repair_design``, so whether it puts new HB1xp67 repeaters in is to be read from its
netlist). Clock skew, crossings, the taps and
clock-pin slew come from the tree stage and need the top rebuilt from it.

The loop that takes the wires off every signal net in the top's routing step repeats one in the
lane's ECO script (8 lines, by shape); it moves into the shared ECO routing routine with the
lane's next rebuild, for the same reason as the stop rule.

top-eco2-1: the second ECO round, started
-----------------------------------------

``make -f flow/flow.mk top-eco2 NUM_CORES=12`` (commit 92d9102), beside the sign-off run and a
CI run. The repair passes on the ECO'd layout's own SPEF took 455 cells: the shift pass at FF
368 (hold -27.2 to +5.0 ps; 1,740.6 ps of total negative hold slack before), the functional pass
at SS 86 (setup -802.5 to +10.4 ps, 67 slew violations repaired with 50 buffers and 33 resized
cells), the other two 1 and 0. The flow's sessions now read the same worst hold and setup as
sign-off (-27.2 and -802.5 ps). The routing step rerouted 886 nets, 51 of them made again for
the global router, with every other wire kept: 3,430 and then 712 violations in its first two
passes (about 24 min each at 12 threads), then DRT-1231 on three pins in the third
(``u_training/u_lane0/front_inverted[188]$_DFFE_PP_/D``,
``u_apb_regfile/hs_address[9]$_DFFE_PP_/D``, ``u_training/u_lane3/front_inverted[203]$_DFFE_PP_/SI``).
The routine freed the neighbours of the first pin only and started again; each try costs some
50 min, so a routine that frees around every pin that the error names saves a try a pin. That
change is again in the shared routine that the lane's stage hashes. The second try (wires of 15
nets around the first pin taken off) left 4,143 and 1,390 violations and stopped in its third pass
on DRT-1231 on the other two pins, as the first had; the routine freed the next one and started a
third try. The run was stopped there by hand, at the end of the working session, after about
2 h 55 min of routing; the round has no GDS or sign-off. Next: free around every pin that
DRT-1231 names in one try (the shared routine, with the lane's next rebuild), or route the round
whole as the first round does.
