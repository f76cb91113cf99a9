lane-rebuild-1: the lane rebuilt from the repository on a new machine
=====================================================================

The machine that held lane-route-2 and lane-eco-3 was replaced, and build/ started empty. The
lane was built again from commit a9b6d68 at 8 threads, the count of those runs:
``make -f flow/flow.mk lane-abstract LANE_ABSTRACT_SOURCE=3_place`` (the placed lane's views,
for the top's trials), then ``make -f flow/flow.mk lane-eco-abstract``. Wall time per stage,
from ``flow/scripts/stage.sh``:

==============================  ==========
stage                           time
==============================  ==========
synthesis                       1 min 18 s
floorplan                       1 min 49 s
placement                       3 min 38 s
clock tree and hold repair      1 min 46 s
global routing                  5 min 13 s
detailed routing and fill       60 min 19 s
final report and GDS            2 min 55 s
ECO, shift pass                 59 s
ECO, functional pass and reroute  61 min 40 s
views, one corner a session     1 min 29 s
==============================  ==========

2 hours 22 minutes in all, with two top builds of 3 threads beside it for most of that time.

The rebuild repeats the lane of lane-route-2 and lane-eco-3 wherever their records give a
figure: 4,953 hold buffers in the clock step; detailed routing clean after seven passes of
6,809, 707, 465, 13, 1, 1 and 0 violations; the ECO's shift pass takes the ten tree buffers off
the strobe mux's clk_phy leg and ends at +5.4 ps; the functional pass inserts one hold buffer
and routes clean after five passes of 6,926, 677, 338, 6 and 0 violations. Detailed routing
took 55 minutes against 68, and the ECO 62 against 75.

The project's clock report on the rebuilt lane (``make -f flow/flow.mk lane-clocks`` with the
ECO'd database and its SPEF, one corner a session) gives every figure of lane-eco-3 again: skew
20.2 to 35.2 ps at SS, insertion 162.8 to 236.7 ps, the Gray pointer's spread 67.3 ps at SS, and
the one miss of the lane trees' own budget, clk_h to clk_q 64.1 ps at SS over 376 register
pairs against 60 ps (42.4 ps at FF).

Sign-off (signoff-lane-4)
-------------------------

``signoff run -j 3 signoff/byte_lane.toml --record`` on the rebuilt lane, beside the top's build
at 12 threads, took 43 minutes::

    SIGNOFF PASS byte_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` writes to ``runs/signoff.csv`` is that of signoff-lane-3 (setup
+29.7 ps at SS, hold +5.4 ps at FF, 23,953 cells at synthesis) but the workload's power, 7.667
mW against 7.676 mW, which the power check takes from a simulation on the final netlist.

Release bars (signoff-lane-release-1)
-------------------------------------

``signoff run --release -j 3 signoff/byte_lane.toml --out build/signoff/release_lane`` on the
same layout, beside the top's detailed routing at 12 threads, took 44 minutes. The release run
takes the record check in (28 checks against 27) and has nothing open to allow::

    SIGNOFF PASS byte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of signoff-lane-4.
