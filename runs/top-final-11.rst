top-final-11: the ECO stage with earlier passes' estimates read from a SPEF file
================================================================================

What was changed (commit e0b7820)
---------------------------------

top-final-10's passes ran ``estimate_parasitics -placement`` before they read the routed SPEF,
and repair_timing then stopped timing the SPEF (``runs/top-final-10.rst``, second round). Each
pass now writes placement estimates of every net to a SPEF file after its database, and the next
pass reads that file and then the routed SPEF without the nets that earlier passes added or
changed (``flow/scripts/spef_drop_nets.py``); no session takes placement as its parasitic
source. Nothing else in the first round changed since top-final-10 (the split pass of commit
905e032 runs only in the second round).

Run
---

``make -f flow/flow.mk top-eco NUM_CORES=14`` at commit ea66022 on top-final-7's routed top
(every stage before the ECO skipped, inputs unchanged). The trim and clock passes did what they
did for top-final-10 (217 and 121 cells: the same stages, 25 registers moved, 46 leaves cloned).
The repair passes now saw and repaired misses that top-final-10's did not: shift hold at FF from
-51.1 to +5.0 ps (890 cells), functional hold at FF from -14.6 ps on 127 endpoints to +5.0 (81
buffers, one in top-final-10), shift hold at SS from -10.5 to +16.2 ps (1 buffer; top-final-10's
pass read +20.9 ps there and repaired nothing), functional setup and slew at SS 59 cells (setup
from -27.1 to +14.4 ps). 1,319 cells in all. The route kept the wires of 2,273 clock nets and
routed 63,887 nets again.
The route's passes ended at 29,046, 4,743, 3,523, 541, 118, 36, 17, 16 and 16 violations, the
last at 2 h 14 min after the stage began at 14 threads; the route was still running, with no
GDS and no sign-off, when this record was written.
