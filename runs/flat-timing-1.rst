flat-timing-1: flat timing of the top with its four lanes
=========================================================

``make -f flow/flow.mk flat-timing TOP_LANE_RESULTS=<eco results>`` (``scripts/flat_timing.tcl``,
OpenSTA, one session for each mode and corner) on the final netlists and SPEF of top-route-2
and lane-eco-2, each lane copy's SPEF read with ``read_spef -path``.

The first runs showed what the script left out, and it changed twice before this run:

- The top's SDC times the lanes through their views and so leaves out the lane SDC's bounds on
  its capture FIFO. The script now sets them again for all four lanes (the Gray pointer into its
  first synchroniser stage, 250 ps without clock latency; storage to the output register). The
  Gray path of lane 0 meets its bound with 125.4 ps.
- The worst path of each kind is now printed with its full clock path, sorted across path
  groups.
- In shift mode the shift SDC holds the clock gates' test enable at 1, and OpenSTA passes no
  edge through a gate held so: the registers behind the gates are not timed there. The shift
  sessions read setup +292.0 ps and hold +35.0 ps at SS, against sign-off's -336 ps of hold on
  a path into such a register (signoff-top-1). Each shift session now ends on a FAIL line that
  says so, and its figures are incomplete.

Functional mode, the figures of this run::

    FAIL  func slow  setup WNS -22.3 ps, TNS -22.3 ps, 1 of 71899 endpoints failing
    info  func slow  worst setup path scan_in[35] to u_lane3/u_wr_path/u_fine_delay/above_beats[30]$_DFF_P_/SI
    FAIL  func slow  hold worst -107.5 ps, 844 of 71899 endpoints failing
    info  func slow  worst hold path apb_pwdata[30] to u_apb_regfile/hs_wdata[30]$_DFFE_PP_/D
    PASS  func slow  clk_phy insertion to lane registers 513.3 to 557.9 ps over 3364 registers, limit 595 ps
    PASS  func slow  clk_h insertion to lane registers 517.2 to 567.9 ps over 3900 registers, limit 714 ps
    PASS  func slow  clk_q insertion to lane registers 563.8 to 597.2 ps over 12048 registers, limit 714 ps
    FAIL  func slow  clk_phy skew 530.4 ps over 3405 registers, limit 100 ps
    FAIL  func slow  clk_h skew 221.6 ps over 9101 registers, limit 100 ps
    FAIL  func slow  clk_q skew 211.6 ps over 15565 registers, limit 100 ps
    PASS  func slow  clk_q to clk_phy, top into lanes arrival difference 58.7 ps over 64 register pairs, limit 100 ps
    PASS  func slow  clk_q to clk_h, top into lanes arrival difference 51.2 ps over 24 register pairs, limit 100 ps
    FAIL  func slow  clk_h to clk_q arrival difference 184.0 ps over 15163 register pairs, limit 100 ps
    FAIL  func slow  clk_q to clk_h arrival difference 205.2 ps over 30845 register pairs, limit 100 ps
    PASS  func fast  setup WNS 162.2 ps, TNS 0.0 ps, 0 of 71899 endpoints failing
    FAIL  func fast  hold worst -107.5 ps, 3365 of 71899 endpoints failing

The crossings from the top into the lanes (R7, R8) stay within 59 ps; the crossings among the
top's own registers and the skew through the hierarchy miss, on the top's unbalanced gate trees
(top-cts-1). The one setup miss is a functional-mode path from a scan port, timed on clk_q, to a
chain of lane 3 that runs on clk_phy. The clk_phy skew of 530 ps counts the 41 top registers
on clk_phy, some of them at the root, 27 ps from the port.

With the changed script its failing case (``make -f flow/flow.mk flat-timing-case``, lane 3's
clk_h gate made 300 ps slow) still fails as it must::

    FAIL  func slow  clk_phy to clk_h arrival difference 270.1 ps over 648 register pairs, limit 100 ps
