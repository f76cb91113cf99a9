top-final-3: the top's hold stage at a 6 ps margin
==================================================

The top of top-final-2 (commit 9575223, lane-rebuild-1's views) was taken again from its global
route, with the hold stage's margin lowered from 15 ps to 6 ps, at 12 threads
(``make -f flow/flow.mk top-final``). Synthesis to global routing were unchanged and skipped.

Why the margin
--------------

Detailed routing of top-final-2 spent hours in the north strip, where the hold stage's cells lift
the worst 20-um squares to 72-78% of their area. A session on that build's hold database traced
each hold cell to the pin it serves: 6,356 serve scan-in pins and most of the others the D pins
and port buffers behind input ports. Two thirds of the stage's cells go to endpoints that already
met hold on the placement estimate and lie inside the 15 ps margin, which stands for the
difference between the estimate and extraction. On the routed lane that difference was within
-5.8 ps on 99% of 6,115 scan-in pins (top-final-2), so the stage now repairs to 6 ps
(``TOP_HOLD_MARGIN`` in ``flow/flow.mk``) and the ECO stage on the routed, extracted top repairs
what is left, at every corner.

A first try lowered the shift pass alone (top-final-3a). Its functional pass at 15 ps then
found 4,953 endpoints and inserted 3,556 hold buffers, 11,270 cells in all against top-final-2's
11,234: in functional mode the scan-in pins are timed too, and the shift pass at 15 ps had been
covering the functional D pins as well. The hot square over training lane 3 stood at 79%. Its
detailed routing was stopped in the first pass. A functional pass at 6 ps on the same shift
database (scratch session) found 73 endpoints and inserted 34 buffers, and the stage took both
margins to 6 ps.

Hold stage
----------

802 s. From the stage's logs (fast corner alone, placement estimate)::

    Top hold: shift mode at FF, before repair       worst slack min -120.5
    [INFO RSZ-0046] Found 5971 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6566 hold buffers.
    Top hold: shift mode at FF, after repair        worst slack min 6.0
    Top hold: functional mode at FF, before repair  worst slack min -33.1
    [INFO RSZ-0046] Found 73 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    Top hold: 6600 cells added or resized in both passes
    Top hold: functional mode at FF, after legalisation
    worst slack min 5.9     worst slack max 238.9

=========================  ===============  =====================  ==============
figure                     top-final-2      top-final-3a           top-final-3
=========================  ===============  =====================  ==============
margin, shift / func       15 / 15 ps       6 / 15 ps              6 / 6 ps
hold cells                 11,234           11,270                 6,600
on scan-in pins            6,356            6,352                  2,778
square x 340-360 um        78%, 651 HB      79%, 675 HB            75%, 533 HB
square x 260-280 um        72%, 446 HB      71%, 431 HB            68%, 282 HB
square x 160-180 um        77%, 575 HB      77%, 559 HB            72%, 347 HB
square x 280-300 um        75%, 261 HB      77%, 311 HB            72%, 133 HB
square x 40-60 um          51%, 348 HB      50%, 315 HB            47%, 199 HB
=========================  ===============  =====================  ==============

(Squares are 20 um high at y 120-140 um; the share is cell area over the square's 400 um2.)
Global routing after the stage, without overflow, usage by layer::

    layer   top-final-2   top-final-3
    M2      32.09%        31.58%
    M3      36.42%        35.92%
    M4      30.71%        29.50%
    M5      22.28%        20.50%
    M6      24.43%        23.72%
    M7       3.67%         3.11%

What the shift pass's cells serve, from a session on the stage's database with the shift pass's
cell list: 2,778 end on scan-in pins, 1,523 on D pins of scan flops, 1,266 on port buffers and
the rest on gates ahead of D pins. In shift mode OpenSTA keeps the scan flops' D hold checks,
although the library states them only while SE is low. A path from a training lane's clk_h
register into a DFI slice's clk_q register, for one, meets hold at +34.9 ps with a 42 ps HB4 in
it, since the capturing clk_q leaf comes 114 ps after the launching clk_h leaf in this mode.
Sign-off's timing also runs OpenSTA (its help names OpenSTA's reports), so the stage keeps
repairing these checks. Whether sign-off keeps them has not been read from its reports yet.

Where the static drop builds
----------------------------

Sign-off's ir check runs OpenROAD's grid solver with the kit's sheet resistances (0.38 to 0.40
ohm a square on M6 to M9, 6.3 to 8.2 ohm a cut for V6 to V8, as its generated script for the lane
lists them), feeding each rail at the thirty points of the feed array. A scratch session set up
the solver the same way on this build's database after the hold stage (5_1_grt.odb, lanes at
7.667 mW, SRAMs at 3 mW, the cells at the solver's own power, 70 mW in all against sign-off's
64.8 mW on the workload) and read the worst drop with one group of layers made nearly ideal
(resistance times 0.01) or the grid changed. Not committed: it repeats no check, and sign-off
judges the result.

=============================================  ========  ========
case                                           VDD       VSS
=============================================  ========  ========
as built (signoff-top-1: VDD 2.17%)            2.24%     2.04%
grid built again by pdngen, same script        2.26%
M8 and M9 ideal                                0.78%
M9 ideal                                       1.02%
M8 ideal                                       1.53%
V7 and V8 ideal                                2.15%
M5 to M7 with V5 and V6 ideal                  1.13%
M9 straps twice as many (pitch 10.8 um)        2.14%
M8 straps twice as many                        1.70%
M8 and M9 straps twice as many                 1.64%
M8 straps four times as many (pitch 5.4 um)    1.20%
M8 four times, M9 twice                        1.15%
ECO below (M8 pairs copied at 5.4 um)          1.20%     1.07%
=============================================  ========  ========

M9 cannot simply be widened: the deck's M9.W.5 bars M9 wider than 2 um, and M8's LEF maximum is
2 um too. More M9 straps do little, since current from a feed point reaches the M8 straps within
a few um; the drop builds along the M8 straps, 21.6 um apart, that carry it sideways from the
fed M9 columns to the lanes' M6 straps. Lane 3 lies furthest from its columns (the last VDD
column is 37.7 um from the east edge). M8 carries no signal, so the top's ECO stage
(``flow/scripts/top_eco_route.tcl``) now repeats every M8 pair of the floorplan at 5.4 um with
copies of the V7 and V8 arrays that join it to the M7 and M9 straps (18 straps and 1,080 arrays
a rail on this database). The feed array and the M9 pins that the integration notes describe
stay as they are. The floorplan's grid script is left unchanged until the top is built again,
so that this build's floorplan stays repeatable; the ECO stage makes the grid of the delivered
top.

Detailed routing
----------------

At 12 threads the router reached zero violations in its tenth pass, 2 h 38 min after the stage
began (top-final-2 stood at 14 after its twelfth pass, 3 h 45 min)::

    pass        1       2       3      4      5     6    7    8    9   10
    top-final-2 26,431  6,767   5,726  739    289   119  50   29   23  23 ...
    top-final-3 24,848  5,576   4,383  502    101   22   5    1    1   0
    minutes     32      47      34     21     10    5    2    1    1    5

After the second pass the square over training lane 3 held 783 violations (1,036 in
top-final-2), and after the fourth 151; 94% of the second pass's violations lay in the north
strip, as before. The routed picture ``lobsterpot_phy_routed.png`` was this build's until top-final-4.

The final stage then stopped in its report: OpenSTA refused the extracted SPEF (``STA-1670 ...
6_final.spef line 56123, syntax error``) at a net named
``clkbuf_2_1_0_u_apb_regfile\__1577__delay1``. The clock step names its delay stages after tree
buffers whose names hold an escaped '/', and its map of '/' to '_' keeps the backslash. The
final stage now renames such nets and cells before its report (``flow/scripts/top_eco_names.tcl``,
646 on this build, commit c6b361d), and the stage passed in 7 min. The clock step itself keeps
the faulty map until the top is built again, so that this build stays repeatable.

Sign-off of the routed top before its ECO (signoff-top-2a)
----------------------------------------------------------

``signoff run signoff/lobsterpot_phy.toml -j 8 --only`` with every group but drc, bench,
gatesim, coverage, mutants and design, on the final database of this build (layout ``base``).
What it found, beside the hold misses that the ECO stage is there to repair:

- The tree step left a copy of the shared clk_h gate-branch buffer
  (``clone_1_shared_clk_h_gates_buf``, present from ``4_cts.odb`` on, the only ``clone_`` cell
  of the top) with its input open. The synthesis gate of ``u_training/u_log_read`` hangs on that
  copy, so its 128 ``log_read_data`` registers took no clock: structure ``undriven`` and
  ``clocked/func``, rtl ``clocks`` and ``registers`` (128 of 9,083), crossings, and constrained
  (128 clock pins without a clock, 261 unconstrained endpoints). None of the project's flow
  scripts creates a ``clone_`` cell. The tree builder's log names the net (``CTS-0041 Net
  "shared_clk_h_gates" has 1 sinks. Skipping...``) and the OpenROAD binary holds a routine
  ``TritonCTS::cloneClockGaters`` and the prefixes ``clone_`` and ``clonenet_``, so the tree
  builder probably made the copy; the tool's code was not read, and it has no option that turns
  the copy off.
- The clock step's delay stages on the forwarded clocks moved each port to the end of its chain,
  but the output buffer's net kept the port's name (``clk_dfi_a``), so the written netlist joins
  the two: structure ``loop`` and ``drivers``, rtl ``outputs`` and ``loops``.
- The divider clear net runs unbuffered from ``u_rst_clear`` at the clk_phy port to the five
  divider sets: 99.5 fF on ``u_rst_clear/_3_/Y`` (limit 92.16), 1.26 ns slew on 148 pins, and
  setup -17.9 ps at SS into ``u_shared_set/clear_pipe[0]``.
- Hold: functional -56.1 ps at FF on 444 endpoints, shift -86.4 ps at FF on 1,389, and 71 and 592
  at TT. Extracted against estimated hold slack on the same database (FF, every scan-in and D
  pin) shows why: on scan-in pins 1% lie beyond -19.1 ps, on D pins 5% beyond -38.9 ps
  (functional) and -40.2 ps (shift), where the routed lane's scan links stayed within -5.8 ps
  for 99%. The top's difference follows its clock trees, whose routed skew is larger than the
  estimate (below), so neither 6 nor 15 ps of margin in the hold stage would have covered it.
- Clock-pin slew at TT: 235.3 ps on 376 of 8,943 clock pins (limit 60), worst at
  ``u_core_regs/hs_rdata[0]``.
- Static drop passes: VDD 1.79% and VSS 1.56% (limit 2%), before the ECO's M8 straps.
- Setup passes in every other mode and corner; placement, size, grid, parasitics, corners,
  power, LVS and lock pass; the rows for port buffers, shift output hold, the lane's LEF and VDD
  drop have nothing left under them.

The project's clock report on the same database (routed, extracted) reads clk_h skew 128.6 ps
and clk_q 104.2 ps at SS (90.4 and 75.8 ps after the tree on the placement estimate), ratio
crossings 137.0 and 129.6 ps at SS; the trunk report reads a tap spread of 50.2 ps at SS (the
shared tap 45 to 50 ps before the lanes'), twelve lane pins within 20.7 ps (limit 20) and
``clk_dfi_b`` 33.0 ps before its DFI registers' mean at FF (limit 30).

The ECO stage now joins each ``clone_`` buffer's open input to its original's input and renames
a net that bears a port's name without reaching the port (its clock pass), and runs
``repair_design`` before the setup repair at SS.

The ECO stage on the routed top (top-eco-1)
-------------------------------------------

``make -f flow/flow.mk top-eco`` (commit 303f824's stage, passes in sessions of one corner on
the routed top's SPEF, legalisation and routing at 10 threads). Two earlier starts were
stopped to add the fixes above, and a third stopped in its legalisation (``DPL-0033``: the
resized ``u_rst_clear/_3_`` stayed where the clock step had fixed it, over a neighbour); the
stage now frees resized cells that were fixed. The fourth start::

    Top ECO: 1 clock buffers with an open input joined to their original's input
    Top ECO: net clk_dfi_a renamed clk_dfi_a_chain
    Top ECO: 46 clock nets over 55 ps at typical, 46 drivers cloned
    Top ECO: clock mode at typical, 74 cells added or resized
    Top ECO: shift mode at fast, 2007 cells added or resized
    Top ECO: func mode at fast, 4 cells added or resized
    Top ECO: shift mode at slow, 0 cells added or resized
    Top ECO: func mode at slow, 65 cells added or resized
    Top ECO: 2139 cells added or resized in the repair passes
    Top ECO: 4137 nets rerouted

Legalisation moved cells up to 45.2 um, since the strip has little room beside the repaired
endpoints. Detailed routing then ran as a pass over the whole top: 7,826 violations after its
first pass (35 min), 2,204 after its second (37 min), and in its third it stopped::

    [ERROR DRT-1231] Pin u_training/u_lane3/_10468_/A does not have access point

``_10468_`` is not among the stage's cells; its net kept its old wires, and the router lost the
pin's access once it tore that net up to clear a violation nearby. No ECO'd database exists, so
the sign-off configuration's ``layout = "eco"`` points at nothing yet. The next attempt must
also free the wires of the nets around the moved cells (or all signal wires, keeping the
guides), and costs a route of the top; a smaller ECO needs the routed clock trees closer to
their estimate first, since most of its 2,139 cells repair hold that extraction moved.

The clock step mended at the cause (top-cts-fix-1)
--------------------------------------------------

The copy comes from the order of the clock step: the trunk script takes each gate-branch buffer's
input off before the tree builder runs and puts it back afterwards, and the tree builder copied
``shared_clk_h_gates_buf`` in between, so only the original got its input back. The step that
puts the inputs back now also joins every ``clone_`` copy of a branch buffer
(``flow/scripts/top_post_cts.tcl``), the delay stages' names drop the escape with the '/'
(``flow/scripts/top_clock_balance.tcl``), and a chain head's net that bears a port's name is
renamed when the port moves to the chain's end. The top was built again from its floorplan
through the tree stage with these scripts (``make -f flow/flow.mk top-cts`` at 14 threads;
floorplan 163 s, placement 666 s, tree 767 s). A session on its ``4_cts.odb``::

    Clock trunk: clone_1_shared_clk_h_gates_buf joined to shared_clk_h
    CHECK clones 1 open 0 escaped_names 0 port_name_nets 0

The balance lines repeat top-final-3's but for the clk_h registers' earliest arrival (483.6 ps
against 459.6 ps, the 128 log-read registers now on their tree) and the tap figures are the
same (spread 2.6 ps at SS). The later stages of this build were not run again; the final and
ECO stages keep their renames as checks that find nothing on a top built this way.
