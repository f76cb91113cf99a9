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

Tried on top-final-3's final database and SPEF (scratch copies): 116 head stages and 154 leaf
stages out of 75 trees and 70 leaves; the worst setup slack at SS on the old SPEF, with the
changed nets partly annotated, went from -17.9 ps to -54.0 ps (before the tap stages were
dropped from the pass).

Detailed routing
----------------

The stage took 11,307 s; the router reached zero violations in its thirteenth pass, 2 h 59 min
at 12 threads (top-final-3: tenth pass, 2 h 38 min)::

    pass        1       2      3      4    5    6    7   8   9   10  11  12  13
    violations  25,500  6,443  5,526  641  191  104  40  37  33  33  1   1   0
    minutes     41      52     28     19   9    6    5   5   4   3   1   1   4

From the seventh pass on, 23 of the 33 violations lay in one spot near x 144 um, y 140 um, on
M2 to M5 between training and lane 1's DFI slice, with VSS straps.
