signoff-top-1: the first whole sign-off run of the top
======================================================

``signoff run signoff/lobsterpot_phy.toml -j 6 --record`` on the layout of top-route-2 (final
stage of commit 42cab95, which renames the trunk nets apart from their buffers), with the
ECO'd lane of lane-eco-2 as its macro (views and GDS). A first start on the final database
before that rename stopped in rtl, structure and crossings: yosys refused the netlist, since
each trunk buffer's net bore the buffer's name.

It took 71 minutes and ended::

    SIGNOFF FAIL lobsterpot_phy (not signed off): 21 passed; failed: rtl, crossings, macros, ir, slack, clocks, electrical, levels

Checks that pass: lock, placement, size, structure, design, grid, parasitics, corners, equiv,
lvs, power (64.8 mW on the workload at TT), bench (20 of 20), routing (no open, short or rule
violation), coverage, gatesim (22 of 22), exceptions, constrained, sdc, mutants (two control
survivors, in ``train_lane.sv`` and ``core_regs.sv``), goals and drc (no judged marker on the
132 windows drawn of 660; 76,978 markers in 19 rules that stock blocks break too are not
judged, and the SRAMs are black boxes with their LEF pins). Setup passes in every mode and
corner, +15.7 ps at SS. The top's own cells cover 7,821 um2.

Checks that fail, each with a row in signoff/pending:

``crossings`` (6 of 8): the pclk scan chain ends in the APB register file, and its last flop
drives ``scan_out[0]``, which the SDC times on clk_q; the first entry that matched was the
qualified handshake payload, which it failed. The lane scan-output entry no longer matched
anything, since the strobe chains' ports are timed on their strobes. The configuration now has
an entry for the APB file's scan output and drops the stale one, and a run of that check alone
(``--only crossings``) passes 8 of 8; it stands as fixed in the configuration, not in this run.

``slack`` (33 of 42): hold in both modes at every corner::

    fail hold/func/SS: -0.10752 ns, apb_pwdata[30] to u_apb_regfile/hs_wdata[30]$_DFFE_PP_/D; 1620 of 20520 endpoints miss
    fail hold/func/FF: -0.10747 ns, u_core_regs/hs_rdata[19]$_SDFFCE_PP0P_/QN to u_core_regs/init_wait[4]$_SDFFE_PN0P_/SI; 4065 of 20520 endpoints miss
    fail hold/shift/SS: -0.33612 ns, u_apb_regfile/hs_req$_SDFFE_PN0P_/QN to u_core_regs/u_req_sync/stage1$_DFF_P_/D; 1735 of 20194 endpoints miss
    fail hold/shift/FF: -0.30753 ns, same path; 4588 of 20194 endpoints miss
    fail output_hold/shift/FF: -0.13653 ns, u_apb_regfile/prdata[7]$_SDFF_PN0_/QN to apb_prdata[7]; 37 of 1585 endpoints miss

Functional hold was left unrepaired on purpose (top-cts-1): the misses follow the skew between
the gate trees. In shift mode the worst path runs from a pclk register to a clk_q register;
the flow's shift-mode repair did not see it, since the shift SDC holds the clock gates' test
enable at 1 and OpenSTA then passes no edge to the registers behind them.

``electrical`` (6 of 13): 300 pins over the slew limit at SS, the worst the test-mode net into
the divider gates' SE pins (2.2 ns against 0.32), which comes straight from its port; and 1,914
ports with no buffer between port and logic, because the top sets ``DONT_BUFFER_PORTS``.

``clocks`` (38 of 40): clock-pin slew at TT up to 214 ps (limit 60) on 934 of 9,080 pins,
the worst ``u_training/u_sequencer/loaded[1]``.

``ir`` (1 of 2): VDD drops 2.17% (limit 2%) at lane 3, 15.2 mV, with the 30 M9 feed points of
``power.sources``; VSS passes. The final report's own drop analysis, fed over every strap, gave
0.93%.

``macros`` (10 of 11): the ECO'd lane's LEF differs from the one the top was made with in its
obstruction edge (x = 0.169 against 0.205 um, on every layer), since the top was placed and
routed with the views of lane-route-1.

``rtl`` (5 of 6): 604 registers of the final netlist do not pair with the RTL: 512 of
``mismatch_counts``, 87 of ``u_training.u_sequencer.push_data``, one of the LFSR, and
``partial[0]`` of each training lane, whose other bits (``partial[8][3]`` and so on) are among
the 247 RTL registers with no partner. equiv (final against synthesised) and gatesim pass; the
pairing of these two-dimensional and merged registers was not examined further in this session.

``levels`` (0 of 1): it reads the lane's last sign-off report (signoff-lane-2), which says
FAIL on the lane's 1.1 ps of hold.
