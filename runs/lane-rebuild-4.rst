lane-rebuild-4: the lane rebuilt on a new machine with its synchroniser assertions
=================================================================================

The machine was replaced and build/ started empty. The lane was built at 8 threads with
``make -f flow/flow.mk lane-eco-abstract NUM_CORES=8`` from commit 35bcce1, whose only change to
the lane's inputs is a pair of assertions in ``reset_sync.sv``. The flow reads the RTL with
assertions ignored, so synthesis wrote the same netlist as lane-rebuild-3 (23,953 cells). The
assertions were rewritten for Icarus in commit cafa002; synthesis of that version in a separate
build folder gave a byte-identical ``1_2_yosys.v``, and the stages after synthesis were skipped
as unchanged when the top's build reached them.

==============================  ==========
stage                           time
==============================  ==========
synthesis                       58 s
floorplan                       1 min 12 s
placement                       2 min 35 s
clock tree and hold repair      52 s
global routing                  2 min 41 s
detailed routing and fill       25 min 9 s
final report and GDS            1 min 10 s
ECO, shift pass                 35 s
ECO, functional pass and route  24 min 42 s
views, one corner a session     47 s
==============================  ==========

The layout repeats lane-rebuild-3 pass for pass: detailed routing clean after 6,809, 707, 465,
13, 1, 1 and 0 violations, and the ECO's functional route after 6,926, 677, 338, 6 and 0.
Runs of the function checks with their mutants ran beside it.

signoff-lane-8
--------------

``signoff run -j 2 --record signoff/byte_lane.toml`` on the ECO'd lane, started at commit 5bd01f5
(the bench gained a tracking check, commit 3ecc737, while it ran), beside the top's build,
16 min::

    SIGNOFF PASS byte_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.029699 hold_slack_ns=0.005394 power_mw=7.6673 die_area_um2=7073.3
             wire_length_um=1.2546e+05 synth_cells=23953

The sixteen figures it wrote to runs/signoff.csv equal those of signoff-lane-7, so the file did
not change.
