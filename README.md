# Lobsterpot-PHY

Lobsterpot-PHY is the controller-side data slice of an LPDDR5X PHY on ASAP7. It serves two x16
channels at 8533 MT/s as four byte lanes and carries one 16-beat burst per lane per 533 MHz
cycle in each direction (34.13 GB/s). Each lane (`byte_lane`) is hardened once and placed four
times along the south edge of the top (`lobsterpot_phy`), which holds the clock and reset unit,
the DFI pipeline, the APB register file, training with its pattern SRAM and four capture-log
SRAMs, and the write-delay tracking engine. The design signs off at 1.0667 GHz (clk_phy) at SS
and FF, in functional and scan-shift mode.

![Routed top](runs/lobsterpot_phy_routed.png)

The routed top (434.2 x 144.7 um, run `top-route-2`, the flow's final routing view): the four
hardened lanes (large blocks) along the south edge, each capture-log SRAM east of its lane, the
pattern SRAM in the west region, and the top's own logic in the north strip and the west region.
The placed view is `runs/lobsterpot_phy_place.png`.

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
| clk_phy trunk, five taps | within 20 ps | 67.2 ps at SS, 50.1 ps at FF, routed and extracted (shared tap 60 ps early; lane taps within 11.5 ps); 3.0 ps after the tree, estimated | `top-route-2`, `top-cts-1`, `scripts/trunk_report.tcl` |
| the three clock pins of a lane | within 15 ps | 2.6 to 12.5 ps at SS, 0.6 to 8.9 ps at FF, routed and extracted | `top-route-2`, `scripts/trunk_report.tcl` |
| the twelve lane clock pins | within 20 ps | 23.2 ps at SS, 17.5 ps at FF, routed and extracted | `top-route-2`, `scripts/trunk_report.tcl` |
| top skew in one domain | 100 ps through the hierarchy | 221.6 ps (clk_h), 211.6 ps (clk_q), 530.4 ps (clk_phy) at SS, flat, routed | `flat-timing-1`, `scripts/flat_timing.tcl` |
| divided clock insertion, top registers | 714 ps | 560 to 739 ps (clk_h), 470 to 682 ps (clk_q) at SS, routed and extracted | `top-route-2`, `scripts/clock_report.tcl` |
| clock insertion to the lane registers, flat | 595 ps (clk_phy), 714 ps (clk_h, clk_q) | 558 ps, 568 ps, 597 ps at SS | `flat-timing-1` |
| ratio crossings, top registers | 100 ps | 205 ps at SS, routed and flat; top into lanes 59 ps | `flat-timing-1` |
| top setup slack, every mode and corner | 0 | passes (sign-off); flat: -22.3 ps on one functional-mode scan port path at SS | `signoff-top-1`, `flat-timing-1` |
| top hold slack | 0 | func -107.5 ps (4,065 endpoints miss at FF), shift -336.1 ps at SS (4,588 endpoints miss at FF); functional hold not repaired | `signoff-top-1` |
| top static IR drop, 30 M9 feed points | 2% | VDD 2.17%, VSS passes | `signoff-top-1` |
| top LVS, routing | clean | LVS passes, no open, short or rule violation | `signoff-top-1` |
| top routing | clean | no overflow; detailed routing clean after six passes, 2 h 34 min at 8 threads | `top-route-2` |
| scan chains, both levels | every chain shifts | lane 8 chains, top 8 chains with 8 lockups, 40 of 40 pass on the final netlists | `scripts/scan_shift_sim.sh`, `top-route-2` |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 48,872, of which 44,609 without buffers and ties | `top-place-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |

Both levels are routed to GDS and have a whole sign-off run. The design is not signed off:
`signoff-lane-2` fails slack on 1.1 ps of hold, and `signoff-top-1` fails slack, electrical,
clocks, ir, macros, rtl and levels (the lane's verdict), and crossings, which is fixed in the
configuration since; see signoff/pending.

## Status

RTL freeze: the RTL is frozen at commit 3da8289, the RTL of every layout in this pass. A later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

The lane figures come from the layout of commit 974f8b9 (`lane-eco-2`, the hold ECO on the
layout of `lane-route-1`) and its sign-off run (`signoff-lane-2`). The top's figures come from
the layout of commits 610b39d and 42cab95 (`top-cts-1`, `top-route-2`, with the final stage
renaming the trunk nets), its sign-off run (`signoff-top-1`) and flat timing (`flat-timing-1`,
the script of the commit that records it). The testbench, coverage and mutation figures of the
top come from commit 15f0d85.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, the reference model and the self-checking top-level testbench.
- Constraints for both levels in `func` and `shift` mode.
- Scan chains stitched by location at both levels, each inside one former clock domain, with
  lockup latches between trees of one domain in the top; all 40 chains shift through the final
  netlists.
- The lane from RTL to GDS with its hold ECO (`make -f flow/flow.mk lane-eco`), and a whole
  sign-off run on it (`signoff-lane-2`): every check but slack passes.
- The top from RTL to GDS, routed clean (`top-route-2`), with a whole sign-off run
  (`signoff-top-1`): LVS, routing, equivalence, gate-level simulation, power, bench and coverage
  pass, and setup passes in every mode and corner.
- Flat timing across the hierarchy on the routed netlists with each lane copy's SPEF
  (`flat-timing-1`).

Open (signoff/pending):
- Lane hold in shift mode at FF: -1.1 ps on 10 `dfi_wrdata` input ports after the ECO's full
  reroute. One more ECO round on the routed lane closes it.
- The top's register trees. The tree builder builds the tree of each divider gate on its own,
  and inside each tree it balances the registers against the gates below, not against the
  registers behind those gates, which come about 180 ps late (`top-tree-trial-1`). Skew (to
  222 ps through the hierarchy, 530 ps on clk_phy with its 41 root-side registers), clk_h
  insertion (to 739 ps) and ratio crossings among the top's registers (205 ps) miss their
  budgets; the crossings from the top into the lanes meet theirs (59 ps). Matching the trees'
  means (the step kept behind `TOP_TREE_BALANCE=1`) cut the crossings to 117 ps but not the hold
  misses; the gates inside each tree must first be fed early by the length of their own trees.
- The top's hold: functional hold was left unrepaired, since buffering the skew away would add
  some 10,000 cells; shift hold misses by up to 336 ps, from pclk registers, which take
  scan_clk through the APB mux, to registers behind the clock gates, which take it some 400 ps
  later. The flow's shift-mode sessions now time those registers (`shift-timing-1`), and the
  top's shift repair then stops at its buffer limit (RSZ-0060 after 10,727 buffers). Output
  hold of `apb_prdata` in shift mode misses too.
- The trunk once extracted: the shared tap comes 60 ps before the lane taps (67.2 ps of spread,
  limit 20), since its branch was trimmed on the placement estimate; the twelve lane pins
  spread 23.2 ps (limit 20), each lane's three within 12.5 ps.
- Electrical: the test-mode net into the divider gates' SE pins comes straight from its port
  (2.2 ns of slew against 0.32), and 1,914 ports have no buffer, since the top sets
  `DONT_BUFFER_PORTS`. Clock-pin slew at TT reaches 214 ps (limit 60) on 934 pins.
- IR: VDD drops 2.17% (limit 2%) at lane 3 with the 30 M9 feed points.
- The top was placed and routed with the views of `lane-route-1`; the ECO'd lane's LEF differs
  by 36 nm in the west edge of its obstruction (sign-off's macros check), and the top's
  sign-off reads the ECO'd views.
- rtl: 604 registers of the top's final netlist (`mismatch_counts`, `push_data`, one LFSR bit,
  `partial[0]` of each training lane) do not pair with the RTL, and 247 RTL registers have no
  partner; equivalence with the synthesised netlist and gate-level simulation pass. Not
  examined further yet.
- Routing time: the top's detailed routing spends most of its 2 h 34 min in the north strip,
  which holds 96% of the violations after the second pass; the next floorplan gives the strip
  more room.
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check.
- Six mutants survive in the lane (`signoff-lane-2`) without a better test yet.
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
