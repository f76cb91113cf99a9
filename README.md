# Lobsterpot-PHY

Lobsterpot-PHY is the controller-side data slice of an LPDDR5X PHY on ASAP7. It serves two x16
channels at 8533 MT/s as four byte lanes and carries one 16-beat burst per lane per 533 MHz
cycle in each direction (34.13 GB/s). Each lane (`byte_lane`) is hardened once and placed four
times along the south edge of the top (`lobsterpot_phy`), which holds the clock and reset unit,
the DFI pipeline, the APB register file, training with its pattern SRAM and four capture-log
SRAMs, and the write-delay tracking engine. The design signs off at 1.0667 GHz (clk_phy) at SS
and FF, in functional and scan-shift mode.

![Placed top](runs/lobsterpot_phy_place.png)

The placed top (434.2 x 144.7 um, run `top-place-3`): the four hardened lanes (large orange
blocks) along the south edge, each capture-log SRAM east of its lane, the pattern SRAM in the
west region, and the top's own cells (blue) in the north strip and the west region.

## Targets and results

Figures name the run that made them (see [runs/README.rst](runs/README.rst)). Timing figures
before clock-tree synthesis are at placement with ideal clocks and are estimates. Sign-off
figures are from `signoff run` on the routed layout, with extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| read throughput, workload | at least 34.0 GB/s | 34.13 GB/s | bench `workload` |
| write throughput, workload | at least 34.0 GB/s | 34.13 GB/s | bench `workload` |
| read latency, FIFO read to `dfi_rddata`, worst start phase | 20 clk_phy edges (5 DFI cycles) | 13 edges | bench `phases` |
| bench | 11 runs, under 40 s, BENCH PASS | 11 of 11 pass | `signoff-lane-2` |
| line and branch coverage | 90% | lane 100% and 100%, top 98.9% and 98.0% | `signoff-lane-2`, CI |
| mutants, lane draw | 85% of 30, 70% of 20 control | passes, six survivors listed | `signoff-lane-2` |
| lane setup slack, SS, func | 0 | +33.3 ps | `signoff-lane-2` |
| lane hold slack, FF, func and shift | 0 | +1.4 ps (func), -1.1 ps on 10 ports (shift) | `signoff-lane-2` |
| lane skew in one domain | 80 ps | 22.9 to 35.9 ps at SS, 19.2 to 29.6 ps at FF | `lane-eco-2`, `scripts/clock_report.tcl` |
| lane tree insertion, its share of 595 and 714 ps | 250 ps | 162 to 238 ps at SS | `lane-eco-2`, `scripts/clock_report.tcl` |
| ratio crossings inside the lane, its share of 100 ps | 60 ps | 55.8 ps at SS, 34.7 ps at FF | `lane-eco-2`, `scripts/clock_report.tcl` |
| Gray pointer bit arrival spread | 300 ps | 66.2 ps at SS, 33.8 ps at FF | `lane-eco-2`, `scripts/clock_report.tcl` |
| lane static IR drop | 1.0% of the 3% per rail | 0.47% (VDD), 0.42% (VSS) | `signoff-lane-2` |
| lane DRC, LVS, routing | clean | 0 router violations, 0 judged DRC markers, LVS passes | `signoff-lane-2` |
| lane power, workload | none set | 7.82 mW | `signoff-lane-2` |
| lane cells placed, utilization | about 26,000, 58% at the start | 28,876, 67.4% after scan, tree and hold buffers, before the ECO's 1,090 hold buffers | `signoff-lane-1` |
| clk_phy trunk, five taps | within 20 ps | 3.0 ps at SS, 3.2 ps at FF, after the tree, estimated | `top-cts-1`, `scripts/trunk_report.tcl` |
| the three clock pins of a lane | within 15 ps | 3.2 to 9.3 ps at SS, 1.2 to 6.1 ps at FF, after the tree, estimated | `top-cts-1`, `scripts/trunk_report.tcl` |
| the twelve lane clock pins | within 20 ps | 9.8 ps at SS, 6.5 ps at FF, after the tree, estimated | `top-cts-1`, `scripts/trunk_report.tcl` |
| top skew in one domain | 100 ps through the hierarchy | 201 ps (clk_h), 240 ps (clk_q), 251 ps (clk_phy) at SS, after the tree, estimated | `top-cts-1`, `scripts/clock_report.tcl` |
| divided clock insertion, top registers | 714 ps | 544 to 745 ps (clk_h), 447 to 687 ps (clk_q) at SS, after the tree, estimated | `top-cts-1`, `scripts/clock_report.tcl` |
| ratio crossings, top registers | 100 ps | 193 ps at SS, 128 ps at FF, after the tree, estimated | `top-cts-1`, `scripts/clock_report.tcl` |
| top hold, FF alone, before repair | 0 | shift: -239.6 ps (211 endpoints), repaired to +15.0; func: -230.5 ps on 5,111 endpoints, not repaired | `top-cts-1` |
| top routing | clean | global route without overflow; detailed routing: 21,391 violations after the first pass (25,542 in `top-route-1`), still running at this commit | `top-route-2` |
| scan chains, both levels | every chain shifts | lane 8 chains, top 8 chains with 8 lockups, 40 of 40 pass | `scripts/scan_shift_sim.sh` on the placed levels |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 48,872, of which 44,609 without buffers and ties | `top-place-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |

Not yet measured: a routed top and its sign-off run, IR drop at the top, flat timing across the
hierarchy on routed netlists, and the top's clock figures on extracted parasitics. The design is
not signed off.

## Status

RTL freeze: the RTL is frozen at commit 3da8289, the RTL of every layout in this pass. A later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

The lane figures come from the layout of commit 974f8b9 (`lane-eco-2`, the hold ECO on the
layout of `lane-route-1`) and its sign-off run (`signoff-lane-2`); the top's tree figures from
commit 610b39d (`top-cts-1`); the testbench, coverage and mutation figures of the top from
commit 15f0d85.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, the reference model and the self-checking top-level testbench.
- Constraints for both levels in `func` and `shift` mode.
- Scan chains stitched by location at both levels, each inside one former clock domain, with
  lockup latches between trees of one domain in the top, and a scan shift simulation through
  every chain.
- The lane from RTL to GDS with its hold ECO (`make -f flow/flow.mk lane-eco`), and a whole
  sign-off run on it (`signoff-lane-2`): every check but slack passes.
- The top's clk_phy trunk, placed by hand to five balanced taps, and the lane clock pins, each
  lane's three within 9.3 ps and all twelve within 9.8 ps at SS after the tree.

Open:
- Lane hold in shift mode at FF: -1.1 ps on 10 `dfi_wrdata` input ports after the ECO's full
  reroute (signoff/pending). One more ECO round on the routed lane closes it.
- The top's detailed routing (`top-route-2`): with M2 and M3 adjusted down it left 21,391
  violations after its first pass, against 25,542 in `top-route-1`, and was still running at
  this commit. The top has no GDS, no sign-off run and no flat timing on routed netlists yet.
- The top's register trees: the tree builder builds the tree of each divider gate on its own,
  so trees of one domain end at different depths, and skew (up to 251 ps at SS), clk_h
  insertion (to 745 ps) and ratio crossings (193 ps) miss their budgets (`top-cts-1`). The
  trees need balancing against each other, at the tree buffer that each gate now drives.
- The top's functional hold at FF: 5,111 endpoints from -230.5 ps before repair, all on that
  skew (2,716 D pins, 2,003 scan SI pins, whose checks stand in functional mode too). The top's
  hold stage (`flow/scripts/top_eco_hold.tcl`) repairs shift mode only in this build, since
  buffering the skew away would add some 10,000 cells; the shift SDC holds the clock gates'
  test enable at 1, which leaves the registers behind them untimed in OpenSTA, so the shift
  repair saw few of the SI misses.
- Setup at FF in functional mode: -115.7 ps from the port `scan_in[35]`, timed on clk_q, to
  lane 3's `scan_in[3]`, whose chain runs on clk_phy inside the lane (`top-cts-1`).
- The top was placed and routed with the views of `lane-route-1`; the ECO'd lane's views differ
  in timing and by 36 nm in the west edge of its obstruction. The top's GDS merges the ECO'd
  lane, and its sign-off reads the ECO'd views.
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check.
- Six mutants survive in the lane (signoff-lane-2) without a better test yet.
- Review finding V4 (an idle lane outside the training mask during a run) has no test, and V3
  (FIFO depth) is kept with its reason, see doc/design_review.rst.

## Using the repository

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs (source checks, own scripts, the lane through placement, early sign-off) |
| `make bench` | the eleven bench runs with Verilator |
| `make check-fifo`, `make check-xsim`, `make check-clocks` | the FIFO pointer test, the four-state simulation, the clock-alignment simulation |
| `make -f flow/flow.mk lane-final lane-abstract lane-eco lane-eco-abstract LANE_ABSTRACT_SOURCE=6_final` | the lane to GDS, its hold ECO (the eco variant) and its views |
| `make -f flow/flow.mk top-final LANE_ABSTRACT_SOURCE=6_final TOP_LANE_RESULTS=$PWD/build/flow/byte_lane/results/asap7/byte_lane/eco` | the top to GDS on the ECO'd lane, with its hold stage at FF after global routing |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks (hours) |
| `make -f flow/flow.mk handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make check-scan`, `make check-scan-cases` | the scan shift through every chain of both placed levels, and the small cases with their defective copies |
| `make -f flow/flow.mk lane-clocks top-clocks flat-timing` | clock figures per level and flat timing across the hierarchy |
| `signoff run signoff/byte_lane.toml` | sign-off of a level (after the flow has built it) |

Make build/ a link to a folder outside the checkout before long runs.
