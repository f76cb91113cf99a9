lane-route-2: the lane with the RTL of review cases 5 and 6, to GDS
===================================================================

``make -f flow/flow.mk lane-final NUM_CORES=8`` on the RTL of b81d385 (the write delay taken
only with the write path empty, clk_rst_n holding the core, the FIFO read side on its own
synchroniser), with the flow of 6fa5447. The lane's outline comes out of its floorplan script
at 68.58 x 103.14 um (7,073 um2, goal 7,100), 58% at placement.

Hold after the tree
-------------------

The first two clock steps stopped with RSZ-0060: at the resizer's default share of 20% of the
instances after 5,126 buffers, with the worst endpoint at -20.5 ps, and at a 40% share after
10,251, still under the 15 ps margin. Before repair, 4,678 endpoints were under 15 ps at FF
alone (a count of the session): 1,922 scan-in pins on clk_q, 699 on the strobe, 1,280 capture
FIFO inputs against the strobe tree and the rest spread over the clocks. Scratch repairs on the
tree of that run::

    cells                 margin   cells added   worst hold after
    buffers               15 ps    5,919         +8.1 ps (stopped)
    buffers               10 ps    7,497         +10.0 ps
    kit's hold buffers    10 ps    4,952         +8.1 ps (one scan-port path)

The lane now frees the kit's HB cells for this repair and uses a 10 ps margin; its clock step
inserted 4,953 and ended at 70% of the core (4,685 um2)::

    clock        setup (slow)  hold (fast)
    clk_phy              34.9         10.0
    clk_h                62.0         10.0
    clk_q                64.2          5.2
    rdqs_div            115.7         10.9

Routing
-------

Global routing took 7 minutes, detailed routing 68 minutes at 8 threads, clean after seven
passes (6,809, 707, 465, 13, 1, 1, 0 violations); the final stage 3 minutes.

A sign-off run of this layout before its ECO (``signoff run signoff/byte_lane.toml -D
layout=base``) passed every check it had reached but slack: hold passes in functional mode at
every corner, setup everywhere; shift mode misses hold, -184 ps at SS and -122 ps at FF from
``scan_in[6]`` to the capture FIFO's scan-in pins (555 endpoints at FF), which the ECO's shift
pass repairs.

The stages before the clock step were stamped by hand twice (``flow/scripts/stage.sh`` with its
stamp written and the stage not run), after changes that reach only the clock step: the lane
configuration's repair arguments and hold margin, and ``flow/scripts/post_cts.tcl``'s hold
buffer cells. Synthesis, floorplan and placement of this layout come from the first attempt,
whose second make ran floorplan and placement again after the shift-mode Liberty script, then
still hashed into the lane's stages, had changed.
