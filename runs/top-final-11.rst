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
The route's passes ended at 29,046, 4,743, 3,523, 541, 118, 36, 17, 16, 16 and 0 violations;
the stage took 1 h 55 min at 14 threads with the GDS.

Reports and sign-off
--------------------

Trunk and clock reports on its SPEF, one corner a session, and flat timing (as for
top-final-10)::

    FAIL  slow  tap spread 63.6 ps, fast 47.8 ps (limit 20)
    PASS  slow  lane pins within 6.7 to 12.2 ps, the twelve within 13.4 ps; clk_dfi_a -2.2,
                clk_dfi_b -11.0 ps; at FF -22.0 and -28.4 ps
    PASS  slow  clk_phy skew 16.5 ps; FAIL clk_h skew 81.8 ps, clk_q skew 101.9 ps (limit 80)
    PASS  slow  clk_h to clk_q 88.1 ps, clk_q to clk_h 75.6 ps
    flat: FAIL clk_q skew through the hierarchy 101.9 ps at SS (limit 100); setup -112.5 ps on
          scan_in[27]; hold -10.2 ps at SS, -13.1 ps at FF on 79 endpoints

signoff-top-12: ``signoff run -j 11 --record signoff/lobsterpot_phy.toml`` at commit 3a531c8 on
this layout, SIGNOFF OPEN (26 passed; slack, clocks and electrical open under top-final-10's
rows): setup passes (+20.4 ps at SS); hold -10.2 ps at SS (1 endpoint), -4.8 ps at TT (5),
-13.1 ps at FF (71, led by the LFSR's shift path); clock-pin slew at TT 131.1 ps on 44 pins;
slew on 76 pins at SS, 53 at TT and 101 at FF (worst the DFI slice's net of top-final-10, 0.372
ns at FF); IR 1.19%; clk_phy port skew passes.

Not adopted: against top-final-10 it misses hold at every corner by more and on more endpoints,
slew on more pins at every corner, and clk_q skew through the hierarchy (101.9 ps against 92.5,
limit 100). Its passes repaired more on the SPEF, and the whole route that follows them moved
more paths back over the limits. top-final-10's layout files were put back into build/, and
runs/signoff.csv keeps signoff-top-11's figures; build/signoff/lobsterpot_phy holds
signoff-top-12's run until the top is signed off again.
