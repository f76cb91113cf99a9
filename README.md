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
| bench | 11 runs, under 40 s, BENCH PASS | 11 of 11 pass | `signoff-lane-1` |
| line and branch coverage | 90% | lane 100% and 100%, top 98.9% and 98.0% | `signoff-lane-1`, CI |
| mutants, lane draw | 85% of 30, 70% of 20 control | 86.7%, 90.0% | `signoff-lane-1` |
| lane setup slack, SS, func | 0 | +56.6 ps | `signoff-lane-1` |
| lane hold slack, FF, func and shift | 0 | -5.1 ps (func), -135.6 ps (shift); hold ECO open | `signoff-lane-1` |
| lane skew in one domain | 80 ps | 22.6 to 36.3 ps at SS, 19.0 to 29.0 ps at FF | `lane-route-1`, `scripts/clock_report.tcl` |
| lane tree insertion, its share of 595 and 714 ps | 250 ps | 156 to 237 ps at SS | `lane-route-1`, `scripts/clock_report.tcl` |
| ratio crossings inside the lane, its share of 100 ps | 60 ps | 54.9 ps at SS, 33.7 ps at FF | `lane-route-1`, `scripts/clock_report.tcl` |
| Gray pointer bit arrival spread | 300 ps | 65.8 ps at SS, 33.6 ps at FF | `lane-route-1`, `scripts/clock_report.tcl` |
| lane static IR drop | 1.0% of the 3% per rail | 0.48% | `signoff-lane-1` |
| lane DRC, LVS, routing | clean | 0 router violations, 0 judged DRC markers, metal traced to every pin | `signoff-lane-1` |
| lane power, workload | none set | 7.92 mW | `signoff-lane-1` |
| lane cells placed, utilization | about 26,000, 58% at the start | 28,876, 67.4% after scan, tree and hold buffers | `signoff-lane-1` |
| clk_phy trunk, five taps | within 20 ps | 4.2 ps at SS, 2.2 ps at FF | `top-route-1`, `scripts/trunk_report.tcl` |
| the three clock pins of a lane | within 15 ps | 97 to 107 ps at SS (clk_h late) | `top-route-1`, `scripts/trunk_report.tcl` |
| top skew in one domain | 100 ps through the hierarchy | 195 ps (clk_h), 245 ps (clk_q), 251 ps (clk_phy) at SS, after the tree, estimated | `top-route-1`, `scripts/clock_report.tcl` |
| divided clock insertion, top registers | 714 ps | 718 to 913 ps (clk_h) at SS, after the tree, estimated | `top-route-1`, `scripts/clock_report.tcl` |
| ratio crossings, top registers | 100 ps | 264 ps at SS, after the tree, estimated | `top-route-1`, `scripts/clock_report.tcl` |
| top routing | clean | global route without overflow; detailed routing stopped after its first pass at 25,542 violations | `top-route-1` |
| scan chains, both levels | every chain shifts | lane 8 chains, top 8 chains with 8 lockups, 40 of 40 pass | `scripts/scan_shift_sim.sh` on the placed levels |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 48,872, of which 44,609 without buffers and ties | `top-place-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |

Not yet measured: a routed top and its sign-off run, IR drop at the top, flat timing across the
hierarchy on routed netlists, and the clock figures through the hierarchy. The design is not
signed off.

## Status

RTL freeze: the RTL is frozen at commit 3da8289, the RTL of every layout in this pass. A later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

The lane figures come from the layout of commit 1c0ee6b (`lane-route-1`) and its sign-off run
(`signoff-lane-1`); the testbench, coverage and mutation figures of the top from commit 15f0d85.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, the reference model and the self-checking top-level testbench.
- Constraints for both levels in `func` and `shift` mode.
- Scan chains stitched by location at both levels, each inside one former clock domain, with
  lockup latches between trees of one domain in the top, and a scan shift simulation through
  every chain.
- The lane from RTL to GDS, with a whole sign-off run (`signoff-lane-1`).
- The top's clk_phy trunk, placed by hand to five balanced taps.

Open:
- Lane hold: -5.1 ps at FF in func mode (150 endpoints) and up to -207.9 ps in shift mode,
  where the strobe tree runs below the clk_phy pin. A hold ECO on the routed lane, in both
  modes, is the next step (signoff/pending).
- The top's detailed routing: its first pass left 25,542 violations, three quarters on M2, and
  the second pass was too slow to finish in the time available (`top-route-1`). The next run
  moves wiring off M2 and M3, as the lane's did, and is judged at global route first. The top
  has no GDS, no sign-off run and no flat timing yet.
- The top's clock trees below the divider gates: each lane's clk_h pin arrives 100 ps after its
  clk_phy pin, because the gates drive register trees of very different size, and skew,
  clk_h insertion and ratio crossings miss their budgets (`top-route-1`). The next pass gives
  every gate the same fixed load and balances the gated branches.
- The top's tree and global-route steps repair setup only, because with both corners in one
  session a divided clock takes the slow latency at the fast corner too; hold is left to a
  repair in sessions of one corner, not yet written for the top.
- The lane hold ECO (`lane-eco-1`) stopped twice in detailed routing on DRT-1231, on a pin
  whose access points the legalised cells cover. Its hold repair itself closed both modes
  before routing (+4.0 ps func, +5.0 ps shift), after it removed ten buffers that the tree
  builder had hung before the strobe mux's test-mode input.
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check.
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
| `make -f flow/flow.mk lane-final top-final LANE_ABSTRACT_SOURCE=6_final` | both levels to GDS in build/flow |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks (hours) |
| `make -f flow/flow.mk handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make check-scan`, `make check-scan-cases` | the scan shift through every chain of both placed levels, and the small cases with their defective copies |
| `make -f flow/flow.mk lane-clocks top-clocks flat-timing` | clock figures per level and flat timing across the hierarchy |
| `signoff run signoff/byte_lane.toml` | sign-off of a level (after the flow has built it) |

Make build/ a link to a folder outside the checkout before long runs.
