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
before clock-tree synthesis are at placement with ideal clocks and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| read throughput, workload | at least 34.0 GB/s | 34.13 GB/s | bench `workload` |
| write throughput, workload | at least 34.0 GB/s | 34.13 GB/s | bench `workload` |
| read latency, FIFO read to `dfi_rddata`, worst start phase | 20 clk_phy edges (5 DFI cycles) | 13 edges | bench `phases` |
| bench | 11 runs, under 40 s, BENCH PASS | 11 of 11 pass, 8.9 s of simulation | `signoff --only bench` |
| line and branch coverage | 90% | 98.9% lines, 98.0% branches | `signoff --only coverage` (top) |
| mutants, top draw | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | `signoff --only mutants` (top) |
| mutants, lane draw | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 (lane coverage 100% lines and branches) | `signoff --only mutants` (lane) |
| lane cells at first synthesis | about 26,000 | 23,887 (FIFO_DEPTH 16) | `lane-synth` |
| lane utilization | 58% | 57.1% placed | `lane-place-2` |
| lane setup slack at placement, SS | no worse than -47 ps (clk_phy), -94 ps (clk_h) | +247.8 ps (clk_phy), +627.5 ps (clk_h), +106.2 ps (clk_q) | `lane-place-2` |
| top setup slack at placement, SS | same | +355.5 ps (clk_phy), +569.9 ps (worst clk_h), +116.1 ps (clk_q) | `top-place-3` |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 48,872, of which 44,609 without buffers and ties | `top-place-3` |
| placed cells, all levels | about 120,000 | 141,220 (4 x 23,231 + 48,296) | `lane-place-2`, `top-place-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |

Not yet measured: clock trees, routing, GDS, IR drop, DRC and LVS, power, flat timing across
the hierarchy, and every check of a whole `signoff run`. The design is not signed off.

## Status

The figures above come from the runs named in the table; the run table gives each run's
commit. The testbench, coverage and mutation figures are from commit 15f0d85, the lane layout
from 2d7e2fa and the top layout from 3da8289.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, the reference model and the self-checking top-level testbench.
- Constraints for both levels in `func` and `shift` mode.
- Both levels synthesized and placed on the designed floorplan at full size.

Open:
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check, by 3,391.
- Review finding V4 (an idle lane outside the training mask during a run) has no test, and V3
  (FIFO depth) is kept with its reason, see doc/design_review.rst.
- Scan chains are swapped but not stitched. Clock trees, routing, GDS and every whole
  `signoff run` have not been run.

## Using the repository

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs (source checks, own scripts, the lane through placement, early sign-off) |
| `make bench` | the eleven bench runs with Verilator |
| `make check-fifo`, `make check-xsim`, `make check-clocks` | the FIFO pointer test, the four-state simulation, the clock-alignment simulation |
| `make -f flow/flow.mk lane-place top-place` | both levels through placement into build/flow |
| `signoff run signoff/byte_lane.toml` | sign-off of a level (after the flow has built it) |

Make build/ a link to a folder outside the checkout before long runs.
