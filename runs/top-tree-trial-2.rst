top-tree-trial-2: every top register tree aimed at the lanes' registers
======================================================================

Trials on the placement of top-route-2 (the RTL of 3da8289), in a scratch copy of the flow with
the lane views of lane-eco-2: ORFS's clock step at 4 threads, then ``scripts/clock_report.tcl``
and ``scripts/trunk_report.tcl`` on its database (placement-estimated parasitics, one corner a
session). The scripts are those committed with this record (``flow/scripts/top_clock_trunk.tcl``,
``top_post_cts.tcl``, ``top_clock_balance.tcl``).

The first read of the tree of top-cts-1, grouped by the gate above each register, showed where
its skew came from (SS, placement estimate)::

    clk_h  lane 0 divider gate, 244 registers         575 to 632, mean 581
    clk_h  lane 0 synthesis gates, 64 to 144 each     mean 560 to 633, gate clock pins 478 to 493
    clk_h  shared divider gate, 66 registers          640 to 743, clock-pin slew 199 ps
    clk_h  capture-log reader's gate, 128 registers   689 to 745, gate clock pin 540
    clk_q  lane divider gates, 645 registers each     447 to 554
    clk_q  shared divider gate, 869 registers         541 to 687
    clk_phy divider-set registers                     278 to 281, and two at the root at 30

The synthesis gates sat on their divider gate's register tree, so their registers came up to
180 ps after the registers beside them, and the trees were balanced against nothing outside
themselves. The SRAM clock pins, hung on register leaves, doubled those leaves' slew.

The structure now (design plan, "Top register trees"): synthesis gates on an early branch of
their own, sized to ICGx4 SLVT; the divider-set registers and the clk_rst_n synchroniser on a
branch off each tap with one chain length for all five sets; each SRAM pin on its own buffer;
the APB mux's test input from the trunk's first buffer; and a balancing step that aims every
tree at the lane pins plus the lanes' own tree (120, 127 and 175 ps for clk_phy, clk_h and
clk_q), with chains at tree heads as far as the latest leaf allows and then at early leaves.

Three trials of the step decided its form:

* Chains set from each tree's mean pushed the bulk of the large shared trees late (clk_q 520 to
  625 ps at SS in the step's own measure).
* Feeding every late leaf from the top of its tree loaded those nets and made the trees later
  (the reader's registers 562 to 615 ps); it was dropped.
* Chains at the head up to the latest leaf, then at early leaves, kept the bulk on target.

The project's clock report on the database of the third trial, against top-cts-1::

    SS                                  top-cts-1       trial-2
    clk_phy skew (41 registers)         251.1 ps        4.1 ps
    clk_h skew                          200.7 ps        59.5 ps
    clk_q skew                          239.9 ps        99.8 ps (limit 80)
    clk_h insertion, top registers      544 to 745 ps   517 to 577 ps
    clk_q insertion, top registers      447 to 687 ps   557 to 657 ps
    clk_h to clk_q arrival difference   170.4 ps        60.9 ps
    clk_q to clk_h arrival difference   193.2 ps        80.6 ps
    FF: clk_h skew 65.6, clk_q skew 106.2, crossings 53.4 and 86.4 ps

The clk_q miss is one scan lockup latch (``scan_lockup_4_1``), which opens on the falling edge
and sees it 35 ps after its leaf's rising edge, at 620 ps in the step's measure against 590 for
every other clk_q register. The trunk report on the same database found lane 2's three pins
16.4 ps apart at SS (limit 15; twelve pins 17.5, limit 20), since the gates now drive three
buffers each and their wires differ after legalisation. Both are answered in the step since: the
lane pins are trimmed to the latest of the twelve, and a register well after its leaf gets a
buffer of its own. A run of the step without the repair on the same tree showed the pins trimmed
(eight stages) and the divider-set registers at their target; the lockup latch change has not
been run on this placement.

A fourth trial added both, and split every divider gate's registers into parts of at most
250 by position, each on a buffer beside the gate with a tree of its own: on the first new
layout (top-early-1) the shared clk_q gate's 869 registers had come out of the tree builder 110
ps deep with their mean 50 ps after the lanes'. It also ends each chain in a copy of the cell it
follows, since leaf chains ending in a BUFx12f had left 264 clock pins over the slew limit at
TT. The project's reports on its database::

    SS                                  top-cts-1       trial-2, fourth
    clk_phy skew                        251.1 ps        4.9 ps
    clk_h skew                          200.7 ps        71.1 ps
    clk_q skew                          239.9 ps        80.9 ps (limit 80)
    clk_h insertion, top registers      544 to 745 ps   516 to 587 ps
    clk_q insertion, top registers      447 to 687 ps   572 to 652 ps
    clk_h to clk_q arrival difference   170.4 ps        81.7 ps
    clk_q to clk_h arrival difference   193.2 ps        88.7 ps
    lane pins, worst lane / twelve      9.3 / 9.8 ps    13.1 / 13.5 ps
    clk_dfi_a, clk_dfi_b against their DFI registers' mean: -19.8 and -21.6 ps (SS),
    -13.4 and -15.8 ps (FF), limit 30 ps (new check in scripts/trunk_report.tcl)

Not checked here: hold (the clock step's figures mix the corners for divided clocks), the routed
and extracted figures, and the shift-mode clocks. The layouts with the new RTL run the same step
(top-early-1).
