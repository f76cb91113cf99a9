top-final-6: the top's tree stage on one corner, with trees that can reach their targets
========================================================================================

The machine was replaced and build/ started empty; the lane was rebuilt first
(runs/lane-rebuild-3.rst). Before the top was built, its tree stage was changed on the evidence
of trials, and the top was then built once on the lane's final views.

Tree-stage trials
-----------------

A trial placement of the top: ``make -f flow/flow.mk top-cts TOP_LANE_STAGE=early
LANE_ABSTRACT_SOURCE=4_cts NUM_CORES=6`` with its own ``TOP_WORK`` in a scratch folder, on the
rebuilt lane's clock-tree views (commit 43e0dcb's flow with the tree stage on the slow corner
alone). Each trial then ran ORFS's tree stage again on that placement, in a scratch folder of its
own at 3 or 4 threads, with the scripts of the working tree at the time. The figures come from
``scripts/clock_report.tcl`` on each trial's ``4_cts.odb`` (one corner a session, placement
estimate, clock wires as M5); register trees and chains were listed by a session script (not
committed) that walks each register's clock drivers up to its divider gate.

The tree stage with both corners loaded reads a divided clock's arrival at SS 37 to 39 ps early
(runs/top-final-4.rst), so the clock step put every tree with a delay chain about 38 ps late. A
trial with ``CORNERS = slow`` for the stage had stopped in the trunk script, which read the fast
corner's tap latency; the trunk script now reads the corners of its session, and the stage runs
with the slow corner alone (``flow/flow.mk``, ``top-cts``). The post-tree steps of
``post_cts.tcl`` are written out in ``top_post_cts.tcl``, since that file's slack report reads
the fast corner and the lane's stages hash it. With the bias gone, the trees with chains sit on
their targets and the trees that were late without a chain stand out: that is the first row.

=======  ==================================================  =====  =====  ======  ======  ======  ======
trial    structure                                           clk_h  clk_q  h to q  q to h  clk_h   clk_q
                                                             skew   skew                   latest  latest
=======  ==================================================  =====  =====  ======  ======  ======  ======
base     as before, on the slow corner alone                 110.9  122.4  152.4   173.7   584.4   651.8
slvt     SLVT tree buffers; the tree builder's copy of the    84.3  101.3  141.4   153.5   553.3   631.9
         shared clk_h branch buffer moved beside its gate
gates    and gate branches without a tree, far gates on       74.7  120.9  152.8   167.3   533.6   636.1
         repeaters; parts halved across the longer side
gates2   and parts cut where the larger half's box is         75.0  103.7   98.1   124.6   533.5   608.1
         smallest
gates5   as committed (8e03869)                               74.9   99.6   95.9   124.4   533.5   608.1
=======  ==================================================  =====  =====  ======  ======  ======  ======

All in ps at SS (limits 80 for skew and 100 for the crossings among the top's registers); gates5
at FF: clk_h skew 75.4, clk_q 87.6, crossings 91.2 and 101.3 ps. Insertion passes in every trial
(at most 608.1 ps, limit 714). For comparison only, since its placement differs: the two-corner
step of top-final-5 read 63.6, 75.8, 105.1 and 114.1 ps at this stage, and its routed and ECO'd
top (top-eco-3) 104.2, 136.1, 172.8 and 169.5 ps.

What made the late trees late, from the chains at SS:

- The tree builder copied the shared clk_h gate branch's buffer beside the capture-log reader's
  gate (``u_training/u_log_read/_2383_``, 205 um east and 80 um south of the shared gate), and
  the step that joins branch buffers to their gates after the tree hung that copy's input on the
  divider gate itself: the gate's net ran 292 um, and 162 ps passed between the gate's output
  and the copy's. That gate's whole clk_h domain came late with it.
- The tree builder's own buffers were BUFx24 LVT. SLVT buffers took the lane taps' clk_h trees
  from about 425 to 415 ps before their chains, and the shared clk_q tree's mean from 564 to 495.
- Each gate branch had a tree of two levels between its buffer and the synthesis gates, about
  65 ps, and a branch buffer that drove a training lane's fifteen gates directly over 124 um
  took 90 ps to the farthest. The branches now have no tree: the buffer drives the gates, and
  each group of gates more than 60 um away gets a chain of BUFx16f SLVT repeaters, one for every
  90 um and one at least (a repeater every 60 um made the capture-log reader's registers 10 ps
  later than one every 74).
- The shared clk_q gate's 869 registers were cut into four parts in vertical slices. The eastern
  slice held 129 registers at the south edge and 94 in the north strip; its tree's root stood
  at the south edge and its leaves in the north, 200 ps from the part buffer to the registers.
  Halving across the longer side at the median left the same slice. Cut where the larger half's
  box is smallest, between a fifth and four fifths of the registers, the gate drives six parts
  and that tree's latest register came from 651.8 to 608.1 ps.

What is still late at this stage is the capture-log reader itself: it stands 296 um from the
shared tap, its clk_h registers arrive at 523 ps against a target of 474 (three repeaters take
150 ps over that distance on the M5 estimate) and its clk_q registers near 600 against 521. The
clk_q skew and the clk_q to clk_h crossing (``u_log_read/selected[0]`` to ``u_log_read/captured``)
miss on it. Neither moving that block nearer the shared tap nor a wider rule on its clock wires
has been tried.

The build
---------

``make -f flow/flow.mk top-hold NUM_CORES=9`` from commit 8e03869 on the views of
lane-rebuild-3, beside the lane's sign-off run, then ``make -f flow/flow.mk top-eco
NUM_CORES=14`` for detailed routing, the final stage and the ECO stage.

==============================  ==========  =======
stage                           time        threads
==============================  ==========  =======
synthesis                       1 min 30 s  9
floorplan                       1 min 28 s  9
placement                       5 min 42 s  9
clock tree                      4 min 5 s   9
global routing                  5 min 8 s   9
hold stage                      7 min 1 s   9
detailed routing and fill       1 h 53 min  14
final report and GDS            3 min 41 s  14
ECO repair passes               5 min 8 s   14
==============================  ==========  =======

``make -f flow/flow.mk top-clocks`` and ``top-trunk`` on the tree stage's database (placement
estimate, one corner a session)::

    PASS  slow  clk_h skew 62.3 ps, limit 80 ps
    PASS  slow  clk_q skew 75.8 ps, limit 80 ps
    PASS  slow  clk_h to clk_q arrival difference 86.4 ps over 13843 register pairs, limit 100 ps
    FAIL  slow  clk_q to clk_h arrival difference 106.6 ps over 15583 register pairs, limit 100 ps,
          worst u_training/u_log_read/selected[0] (clk_q 598.0) to u_training/u_log_read/captured
    PASS  fast  clk_h skew 63.4, clk_q skew 77.3, crossings 87.3 and 89.5 ps
    PASS  slow  insertion: clk_h 474.1 to 536.4 ps, clk_q 533.1 to 608.9 ps (limit 714)
    PASS  slow  tap spread 1.2 ps; twelve lane pins 356.5 to 369.9 ps (13.4 ps, limit 20)
    PASS  slow  clk_dfi_a +15.9 ps, clk_dfi_b +16.0 ps from their DFI registers' mean (limit 30)
    PASS  fast  tap spread 4.9 ps; lane pins 8.9 ps; clk_dfi_a -12.8, clk_dfi_b -13.5 ps

The one miss at this stage is the capture-log reader's crossing, as in the trials.

Global routing has no overflow: M2 30.64%, M3 35.87%, M4 29.23%, M5 19.59%, M6 23.15%, M7
2.07%, 20.76% in all (top-final-5: 20.63%). The hold stage at FF found 6,186 shift-mode
endpoints (worst -81.8 ps) and inserted 6,565 hold buffers (top-final-5: 6,082 and 8,700), and
71 functional endpoints (worst -27.3 ps) with 35 buffers (top-final-5: 2); both passes end at
+6.0 ps, the stage's margin. Functional setup slack in the stage's session at SS is +240.5 ps.

Why the capture-log reader stands where it does: a session on this build's ``3_place.odb`` read
its 1,273 cells at a mean of (249, 36) um, between the lanes' capture-log SRAMs, to each of
which it has 128 nets; the lanes' training slices and the core registers' log data come after.
The SRAMs are clocked from their lanes' taps, and the reader from the shared tap at (21, 101).
A copy of the shared set's clk_h and clk_q gates at the nearest lane tap, on the same enables,
would clock the reader from 1.2 ps of the shared tap's latency instead of 296 um of wire; it
has not been tried.

Detailed routing
----------------

Detailed routing took 64 passes: 25,375, 5,953, 4,774, 675, 153, 75, 32, 22, 22, then 3 for
fourteen passes and 1 for the last fifteen. The one left is a metal spacing on M2 between
``u_training/u_lane3/_05877_`` (a training lane's gate enable) and VSS at (347.66, 136.63) um;
the flow writes the route with it and goes on. The ECO stage's routing reaches it again.

The routed clocks
-----------------

``make -f flow/flow.mk top-clocks`` and ``top-trunk`` on the routed, extracted ``6_final``
(before the ECO), against top-final-4's routed top before its ECO:

=================================  ==============  ==============
SS, routed and extracted           top-final-4     top-final-6
=================================  ==============  ==============
clk_h skew                         121.8           129.7
clk_q skew                         110.9           137.7
clk_h to clk_q crossing            147.2            88.1
clk_q to clk_h crossing            169.0           131.3
tap spread                          65.8            80.2
twelve lane pins                    19.5            19.5
=================================  ==============  ==============

At FF: clk_h skew 98.0, clk_q 119.3, crossings 73.5 and 112.4, taps 61.9 ps. The forwarded clocks
sit +16.5 and +18.5 ps from their DFI registers' mean at SS and -11.9 and -12.4 at FF, and every
lane's three pins are within 13.2 ps (limits 30 and 15). Insertion passes (at most 652.3 ps at
SS, limit 714).

The taps decide the rest. Routed, the lane taps come at 331.9 to 343.2 ps at SS, 35 to 46 ps
after their estimate, and the shared tap at 263.0, 34 ps before it: the shared branch matches a
lane path's length in wire, folded in the west band, and its routed wire is faster than a lane
path's. The trees kept their places against their taps. A listing of every register at SS on
the extracted parasitics, by divider gate:

===========================  =========  =====  =====  =====
gate                         registers  min    mean   max
===========================  =========  =====  =====  =====
shared clk_h                 313        455.2  505.2  550.8
lane clk_h, four gates       1,219-20   507.4  527.2  584.9
                                               to 544.9
shared clk_q                 934        514.6  551.5  632.8
lane clk_q, four gates       645-46     562.7  587.5  652.3
                                               to 597.1
clk_phy (divider sets)       41         452.0  500.6  522.9
===========================  =========  =====  =====  =====

Against the targets on the extracted lane pins (about 527 ps for clk_h and 577 for clk_q) the
lane taps' trees sit 0 to 18 ps late and the shared trees 22 to 26 ps early, apart from the
capture-log reader's clk_q registers (up to 632.8 ps). The shared tap needs about 75 ps more to
meet the lane taps, and the shared trees then about 50 ps less at their heads; a trunk whose
shared branch is matched in cells rather than in wire would avoid both. Neither is done here.

A session script summed the routed wire of each trunk net by layer from ``6_final.def``. The
shared branch's long legs run on M5 (108.6, 108.5 and 94.1 um) and one on M7 (109.1 um), the
lane paths' middle and branch legs mostly on M4 to M6. Weighted by the platform's layer
resistances, every long trunk leg has at most the resistance of its M5 estimate (the lane path's
middle leg 2,825 against 3,956 ohm), so resistance does not explain why the lane taps come late.
The lane legs run over the lanes and the north strip among other wires, the shared legs in the
west band: coupling capacitance, which the placement estimate leaves out, is the likely cause.
It was not extracted net by net to confirm it.

ECO repair passes
-----------------

On the routed top's own SPEF, one mode and one corner a session (commit 37c41f2's passes: hold
and setup alone):

=============  =================================  ========================================
pass           before                             after
=============  =================================  ========================================
shift, FF      hold -82.1 ps, 1,919 endpoints      +5.0 ps; 205 hold buffers, 1,417 cells
                                                   added or resized
func, FF       hold -7.7 ps, 49 endpoints          +5.0 ps; 34 hold buffers
shift, SS      hold -27.5 ps, 1 endpoint           +17.6 ps; 1 buffer
func, SS       setup -40.4 ps, 1 endpoint          +9.6 ps; repair_design 53 buffers (no hold
                                                   buffer), 59 cells in all
=============  =================================  ========================================

The routing step opens 2,978 nets (88 of them made again for the global router) and keeps the
other wires. Its first try stopped on DRT-1231 on two pins in one report; the routine freed
both at once (26 nets). The second try left 19,310 and 7,465 violations and stopped on
DRT-1231 on one more pin (15 nets freed).
The third try left 22,041 and 10,201 violations after its first two passes, more than the
second, and the step was stopped by hand at 03:31 after 62 minutes. The passes inserted 1,452
hold cells in all (the resizer's summary counts 205 insertions in the shift pass; the cells it
strings behind one insertion are not counted there), most of them in the training lanes of the
north strip, and 2,978 open nets among kept wires there did not route. A kept-wire route served
the second round of top-final-5 with 455 cells; at three times that it does not. The routing
step was started again with the whole top routed on the repaired placement
(``make -f flow/flow.mk top-eco NUM_CORES=12 TOP_ECO_ROUTE_WHOLE=1``; the repair passes'
stage was kept).

Partial sign-off of the routed top before its ECO
-------------------------------------------------

``signoff run -j 3 signoff/lobsterpot_phy.toml -D layout=base --only
slack,clocks,electrical,routing`` on top-final-6's ``6_final`` (beside the ECO's routing):

- routing passes.
- Setup fails at SS on one endpoint only, -40.4 ps from ``scan_in[35]`` to ``u_lane3/scan_in[3]``
  in functional mode (flat timing had the same path at -22.3 ps in the first pass). The ECO's
  setup pass repairs it to +9.6 ps in its session.
- Hold fails as the flow leaves it before the ECO: -64.3 ps at FF on 759 functional endpoints
  and -82.1 ps on 1,577 shift endpoints (signoff-top-4's base layout: -55.4 on 739 and -73.7 on
  1,023).
- Electrical: slew on 141 pins at SS (worst 1.064 ns on ``g_lane[3].u_set/clear_pipe[0]/D``) and
  capacitance on two (``u_rst_clear/_3_/Y`` 94.2 fF against 92.16): the divider clear net runs
  from ``u_rst_clear`` to all five sets unbuffered until the ECO's setup pass, whose
  ``repair_design`` now buffers it without hold cells (53 buffers).
- Clocks: 38 of 40 items pass; the clock-pin slew at TT fails in both modes, 221.2 ps on 438
  of 9,071 pins (limit 60), worst again at ``u_clock_reset/u_rst_shared_h/sync_rst_n``
  (top-final-5 before its ECO: 175.7 ps on 477 pins). The ECO's clock pass, which split slow
  leaves, is out of this build's passes.

The run ended ``SIGNOFF FAIL lobsterpot_phy (not signed off): 1 passed; failed: slack; open:
clocks, electrical`` with every other group left out, 52 min at 3 threads beside the routing.

What is not done in this build: the whole-top route of the ECO stage (started 03:33 at 12
threads) was still running when this record was written, at 25,359, 6,166, 5,010, 709, 240,
104, 55, 38, 33, 33, 23, 22, 22, 2, 2, 2 and then 1 violation from its seventeenth pass on, at
2 h 10 min. The one left is the same as in the base route: metal spacing on M2 between
``u_training/u_lane3/_05877_`` and VSS at (347.66, 136.63) um. That net joins the GCLK pin of
the training gate ``u_training/u_lane3/_11253_`` (ICGx4) to the first stage of its delay chain,
which the clock step places 1.24 um from the gate's origin, one filler site beside the gate's
right edge, so the short M2 link runs against the rail. A chain whose first stage stands a few
sites further off is the likely fix; it is not tried. After its last pass the routine takes that
net's wires off and routes again. The ECO'd top has no GDS, sign-off, flat timing or crossing
report from this build; the project's own reports named above are its only routed figures.

Flat timing of the routed top before its ECO (``make -f flow/flow.mk flat-timing`` with the
base layout's netlist and SPEF in place of the ECO'd top's, 2 threads): through the hierarchy
at SS, clk_phy skew 101.7 ps, clk_h 129.7 and clk_q 137.7 ps (limit 100); at FF 91.2, 98.0 and
119.3 ps. Insertion to the lane registers passes (clk_phy 506.5 to 553.7, clk_q 568.9 to 602.4
ps at SS), as do the crossings from the top into the lanes (at most 80.9 ps) and inside them;
the one crossing miss is the capture-log reader's 131.3 ps at SS and 112.4 at FF. Functional
setup fails at SS on one path, ``scan_in[35]`` to the first flop of a lane 3 chain, by 122.5 ps
in flat timing (-40.4 ps in sign-off, which times the lane by its view); that port's path is
still the one the plan lists as open. Hold fails as the flow leaves it before the ECO (-77.1 ps
at SS on 63 functional endpoints, -83.2 ps at FF on 1,630 in shift mode).
