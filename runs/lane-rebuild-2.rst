lane-rebuild-2: the lane rebuilt on a new machine, and an ECO route that keeps its wires
=======================================================================================

The machine was replaced again and build/ started empty. The lane was built from the
repository at 8 threads, as in lane-rebuild-1: ``make -f flow/flow.mk lane-abstract
LANE_ABSTRACT_SOURCE=3_place``, then ``make -f flow/flow.mk lane-eco-abstract``. Nothing else
ran beside it but a top placement of 7 threads for 20 minutes.

==============================  ==========
stage                           time
==============================  ==========
synthesis                       1 min 16 s
floorplan                       1 min 47 s
placement                       4 min 8 s
clock tree and hold repair      2 min 20 s
global routing                  5 min 56 s
detailed routing and fill       40 min 39 s
final report and GDS            2 min 24 s
ECO, shift pass                 1 min 9 s
ECO, functional pass and route  45 min 26 s
views, one corner a session     1 min 44 s
==============================  ==========

The layout repeats lane-rebuild-1: 4,953 hold buffers in the clock step, detailed routing clean
after 6,809, 707, 465, 13, 1, 1 and 0 violations, and the ECO's functional pass routed clean
after 6,926, 677, 338, 6 and 0.

Routing the ECO with the other wires kept
-----------------------------------------

The ECO's routing takes every signal wire off and routes the whole lane again, for one hold
buffer. A first build of this stage tried to keep the wires: only the three nets of the moved
and new cells were open, and the router was to start again after DRT-1231 with the wires of the
failing cell's row neighbours taken off (``flow/scripts/shared_eco_route.tcl``). It did not pay::

    [INFO DRT-0199]   Number of violations = 286.
    [INFO DRT-0199]   Number of violations = 257.
    [ERROR DRT-1231] Pin u_rd_path/u_fifo/storage\[0\]\[428\]$_DFFE_PP_/SI does not have access point
    ECO route: DRT-1231 on u_rd_path/u_fifo/storage\[0\]\[428\]$_DFFE_PP_/SI; wires of 25 nets around ... taken off, routing again
    [INFO DRT-0199]   Number of violations = 628.
    [INFO DRT-0199]   Number of violations = 514.
    [INFO DRT-0199]   Number of violations = 517.
    [INFO DRT-0199]   Number of violations = 257.      (and so to the 64th pass)

All 257 left were metal spacing on M1 and M2 between kept wires of clock nets below the
synthesis gates (``clknet_0_*``) and VDD. The stage took 59 minutes and ended with them; nothing
stopped it. A scratch session on its database then took the wires off the 78 nets named in those
violations and routed again at 6 threads: 400, 41, 9, 2 and 0 violations in 28 minutes. Kept
wires cost the lane more than they save (59 plus 28 minutes against 45 for the whole route),
so the lane's ECO clears every wire again.

The shared routine stays, with two additions that the first build lacked: after a pass that
ends with violations, the nets that the report names lose their wires and the router starts
again, and the stage stops (FLW-0982) if violations remain after its last try. Every stage that
routes an ECO now also stops (FLW-0983) if a signal net with two or more pins has no wires; on
the lane's floorplan database, which has no routing, it stopped as it should::

    [ERROR FLW-0983] ECO route: 24400 signal nets without wires, first cfg_ecc_en {cfg_rd_code[0]} ...

The top's ECO stage routes with the other wires kept, since a route of the whole top takes about
three hours; its first run with these additions has not been made.

Sign-off (signoff-lane-5)
-------------------------

``signoff run -j 3 signoff/byte_lane.toml --record`` on the rebuilt lane, beside two top builds
of 6 threads, took about 42 minutes::

    SIGNOFF PASS byte_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The sixteen figures that ``--record`` writes are those already in ``runs/signoff.csv`` (setup
+29.7 ps at SS, hold +5.4 ps at FF, 7.667 mW), so the file did not change.
