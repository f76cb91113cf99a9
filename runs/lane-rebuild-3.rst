lane-rebuild-3: the lane rebuilt on a new machine
=================================================

The machine was replaced and build/ started empty. The lane was built at 8 threads with
``make -f flow/flow.mk lane-eco-abstract NUM_CORES=8`` from commit 43e0dcb's flow (the ECO
routing routine of that commit frees every pin that DRT-1231 names in one try and stops after a
try that ends where the one before did; the lane's RTL, constraints and every other stage input
are those of lane-rebuild-2). A CI run and a top trial placement ran beside it.

==============================  ==========
stage                           time
==============================  ==========
synthesis                       47 s
floorplan                       1 min 33 s
placement                       2 min 56 s
clock tree and hold repair      1 min 11 s
global routing                  3 min 29 s
detailed routing and fill       23 min 37 s
final report and GDS            1 min 37 s
ECO, shift pass                 44 s
ECO, functional pass and route  24 min 23 s
views, one corner a session     1 min 2 s
==============================  ==========

The layout repeats lane-rebuild-2 pass for pass: detailed routing clean after 6,809, 707, 465,
13, 1, 1 and 0 violations, and the ECO's functional pass (one hold cell, then every signal wire
off and the lane routed again) clean after 6,926, 677, 338, 6 and 0. The retry routine was not
needed; every signal net with two or more pins has wires. The machine is faster than the last
one: the whole lane took 61 minutes against 107.

signoff-lane-7
--------------

``signoff run -j 3 --record signoff/byte_lane.toml`` on the ECO'd lane, beside the top's build,
19 min::

    SIGNOFF PASS byte_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.029699 hold_slack_ns=0.005394 power_mw=7.6673 die_area_um2=7073.3
             wire_length_um=1.2546e+05 timed_endpoints=25480 synth_cells=23953

The sixteen figures it wrote to runs/signoff.csv equal those of the lane's last sign-off, so the
file did not change.
