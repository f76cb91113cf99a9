# Lobsterpot-PHY

Lobsterpot-PHY is the controller-side data slice of an LPDDR5X PHY on ASAP7. It serves two x16
channels at 8533 MT/s as four byte lanes and carries one 16-beat burst per lane per 533 MHz
cycle in each direction (34.13 GB/s). Each lane (`byte_lane`) is hardened once and placed four
times along the south edge of the top (`lobsterpot_phy`), which holds the clock and reset unit,
the DFI pipeline, the APB register file, training with its pattern SRAM and four capture-log
SRAMs, and the write-delay tracking engine. Both levels are built for 1.0667 GHz (clk_phy) at SS
and FF, in functional and scan-shift mode; the Status section says which of them signs off.

![Routed top](runs/lobsterpot_phy_routed.png)

The routed top (435.7 x 148.0 um die, the ECO'd top of run `top-final-10`, the flow's final routing view): the four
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
| bench | 12 runs at most, under 40 s, BENCH PASS | 12 of 12 pass | `signoff-lane-8`, `mutants-4` |
| line and branch coverage | 90% | passes at both levels | `mutants-4`, CI |
| mutants | 85% of 30, 70% of 20 control | lane 27 of 30 (control 19 of 20), top 30 of 30 (control 17 of 20); four lane and three top survivors, listed as misses | `mutants-4` |
| lane setup slack, every mode and corner | 0 | +29.7 ps (func SS) | `signoff-lane-3` |
| lane hold slack, every mode and corner | 0 | +5.4 ps (func FF), +6.1 ps (shift FF) | `signoff-lane-3` |
| lane skew in one domain | 80 ps | 20.2 to 35.2 ps at SS, 15.4 to 36.2 ps at FF | `lane-eco-3`, `scripts/clock_report.tcl` |
| lane tree insertion, its share of 595 and 714 ps | 250 ps | 163 to 237 ps at SS | `lane-eco-3`, `scripts/clock_report.tcl` |
| ratio crossings inside the lane, its share of 100 ps | 60 ps | 64.1 ps at SS (clk_h to clk_q, misses its share), 42.4 ps at FF | `lane-eco-3`, `scripts/clock_report.tcl` |
| Gray pointer bit arrival spread | 300 ps | 67.3 ps at SS, 34.4 ps at FF | `lane-eco-3`, `scripts/clock_report.tcl` |
| lane static IR drop | 1.0% of the 3% per rail | 0.44% (3.1 mV) | `signoff-lane-3` |
| lane DRC, LVS, routing | clean | 0 router violations, 0 judged DRC markers, LVS passes | `signoff-lane-3` |
| lane power, workload | none set | 7.68 mW | `signoff-lane-3` |
| lane outline, utilization | 7,100 um2 | 68.58 x 103.14 um (7,073 um2), 58% at placement, 70% after scan, tree and 4,953 hold cells | `lane-route-2` |
| clk_phy trunk, five taps | within 20 ps | 61.3 ps at SS, 45.9 ps at FF, routed and extracted (2.5 ps at the tree stage, estimated); the routed lanes' path is slower than the estimate and the shared branch faster, and the shared trees need the early tap (listed miss) | `top-final-10`, `scripts/trunk_report.tcl` |
| the three clock pins of a lane | within 15 ps | 6.7 to 12.5 ps at SS, 3.8 to 8.5 ps at FF, routed and extracted | `top-final-10`, `scripts/trunk_report.tcl` |
| the twelve lane clock pins | within 20 ps | 17.8 ps at SS, 14.4 ps at FF, routed and extracted | `top-final-10`, `scripts/trunk_report.tcl` |
| top skew in one domain | 100 ps through the hierarchy | 45.8 ps (clk_phy), 82.8 ps (clk_h), 92.5 ps (clk_q) at SS, flat, pass | `top-final-10`, `scripts/flat_timing.tcl` |
| divided clock insertion, top registers | 714 ps | 488.5 to 571.3 ps (clk_h), 529.1 to 621.6 ps (clk_q) at SS, routed and extracted | `top-final-10`, `scripts/clock_report.tcl` |
| clock insertion to the lane registers, flat | 595 ps (clk_phy), 714 ps (clk_h, clk_q) | 540.0 ps, 541.4 ps, 589.6 ps at SS | `top-final-10`, `scripts/flat_timing.tcl` |
| ratio crossings, top registers | 100 ps | clk_h to clk_q 87.8 ps, clk_q to clk_h 78.1 ps at SS, flat; top into lanes 69.2 and 72.8 ps | `top-final-10`, `scripts/flat_timing.tcl` |
| top clocks, routed and extracted | skew 80 ps, crossings 100 ps | skew 17.5, 82.8 and 92.5 ps at SS (clk_phy, clk_h, clk_q; clk_h and clk_q miss), 11.0, 77.8 and 64.7 ps at FF; crossings among the top's registers 87.8 and 75.6 ps at SS; forwarded clocks -0.7 and -10.8 ps at SS, -20.7 and -28.0 ps at FF | `top-final-10`, `scripts/clock_report.tcl`, `scripts/trunk_report.tcl` |
| top clocks after the tree stage, placement estimate | skew 80 ps, crossings 100 ps, lane pins 15 and 20 ps | clk_h skew 67.1 ps, clk_q 135.5 ps at SS; crossings 124.3 and 78.8 ps; taps 2.5 ps, twelve lane pins within 13.0 ps, forwarded clocks +12.2 and +14.2 ps | `top-final-7` |
| top setup slack, every mode and corner | 0 | +29.9 ps at SS (output setup +23.3), +181.4 at TT, +260.6 at FF; shift passes | `signoff-top-10` |
| top hold slack | 0 | -8.1 ps at SS (1 endpoint), -2.7 ps at TT (3), -12.2 ps at FF (15), in both modes; shift output hold passes | `signoff-top-10` |
| top static IR drop, 30 M9 feed points | 2% | 1.19% (8.3 mV) | `signoff-top-10` |
| top LVS, routing, DRC | clean | LVS passes, no open, short or rule violation, DRC passes | `signoff-top-10` |
| top routing | clean | no overflow; base route clean after ten passes (1 h 14 min at 14 threads, `top-final-7`); the ECO stage's route of every signal net, with 2,273 clock nets' wires kept, clean after twelve (1 h 28 min with the GDS) | `top-final-10` |
| scan chains, both levels | every chain shifts | lane 8 chains, top 8 chains with 8 lockups, 40 of 40 pass on the placed netlists | `scripts/scan_shift_sim.sh`, `top-final-3` |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 49,040, of which 44,736 without buffers and ties | `signoff-top-6` |
| SLVT share of cells | at most 35% | 0.72% of 181,328 cells (four lanes and the ECO'd top) | `make check-slvt` on `lane-rebuild-2` and `top-eco-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |


## Status

Where the figures come from. The lane's come from `lane-rebuild-4` (the lane's RTL of commit
cafa002, which adds only assertions, on the flow of commit 43e0dcb) and its whole sign-off
`signoff-lane-8`, SIGNOFF PASS, recorded in commit e88183c; they equal those of `lane-eco-3` and
`signoff-lane-3` figure for figure. The bench, coverage and mutant figures come from `mutants-4`
(bench of commit f02401b). The top's figures come from `top-final-10`: the ECO stage of commit 766ac5e
run on the routed top of `top-final-7` (RTL of commit cafa002, flow of commit 7b395d6), with its
whole sign-off `signoff-top-10`, recorded in `runs/top-final-10.rst`. Rows that still name
`top-eco-3`, `top-final-3`, `top-early-1` or `top-place-3` come from builds of the RTL before the
repairs of `bench-2` (commits f6a6e12 to b0ac9d9).

The lane is signed off (`signoff-lane-8`, SIGNOFF PASS). The top is not: `signoff-top-10`, SIGNOFF
FAIL (26 groups pass; slack, clocks and electrical miss), repeated as `signoff-top-11` with the
same figures and signoff/pending rewritten for it, SIGNOFF OPEN (every miss under a pending row).

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst).
- RTL of both levels, the reference model and the self-checking top-level testbench (12 runs).
  Four defects of the top's RTL are repaired, each with a bench check that failed before the
  repair (`bench-2`): the write delay after a WR_DLY_N write over a tracking offset, the write
  delay right after an update handshake, the update request under a cleared EN_x, and a
  capture-log read after presetn. The bench run `training` fails on two one-line faults of the
  training slice (a carry of the mismatch popcount and phase 1's write select), and
  `make check-bench-mutants` (in CI) checks that it does (`mutants-4`).
- Constraints for both levels in `func` and `shift` mode. Scan chains stitched by location at
  both levels and shifted through every chain.
- The lane to GDS with its hold ECO, signed off (`signoff-lane-8`).
- The hand-off (`make -f flow/flow.mk handoff`), the top's views, flat timing and the crossing
  report take each level's layout from its sign-off configuration (`layout` under `[vars]`).

Open (signoff/pending holds the last sign-off's rows):
- The top's sign-off (`signoff-top-10`): routing, DRC, LVS, IR, equivalence, gate simulation,
  mutants, crossings, setup in every mode and corner, shift output hold and clk_phy port skew
  pass. Hold misses by 8.1 ps at SS (one scan link in `core_regs`), 2.7 ps at TT and 12.2 ps at
  FF (15 endpoints, led by the LFSR's shift path, whose clock leaf the ECO stage's clock pass
  split): the repair passes met them on the base route's parasitics, and the whole route that
  follows gave the paths and the new leaves other wires. Clock-pin slew at TT reads 128.8 ps on
  49 pins (limit 60): the LFSR's leaf driver stands 135 um from its registers. Slew misses the
  limit on 13 pins at SS and one at TT (far loads of long nets of the capture-log reader) and on
  43 pins of one DFI slice's net at FF (0.342 ns against 0.32, through the net's routed wire).
- The top's clocks, routed and extracted (`top-final-10`): the five taps stay 61.3 ps apart at
  SS (limit 20). Routed, the lanes' path along the north strip is slower than the tree stage's
  placement estimate and the shared branch faster; the shared trees sit on their targets below
  the early tap, and the shared clk_q tree has no stage at its head to take out, so the ECO stage
  puts the divider sets' registers on the lanes' clk_phy registers instead of moving the tap
  (the plan, "Routed taps and the ECO stage"). In the top, clk_h skew reads 82.8 ps and clk_q
  92.5 ps at SS (limit 80; both pass the 100 ps through the hierarchy): thirteen of the LFSR's
  registers are the latest clk_h registers. Both forwarded clocks and both crossings among the
  top's registers pass.
- The ratio-crossing report (`top-final-10`) fails on hold at FF when the top is timed flat with
  the lanes: -0.2 to -4.7 ps inside the lanes (clk_h into clk_phy and clk_q registers) and
  -6.0 ps in the top (`u_core_regs/log_data[104]`); every arrival difference passes. The
  hand-off (`make -f flow/flow.mk handoff`) therefore stops there.
- Flat timing (`top-final-10`): setup at SS misses by 79.3 ps on `scan_in[27]` into lane 2's
  chain in functional mode (the lane's own hold buffer on its scan input takes 396.9 ps; the
  top's repair, which times the lane by its views, sees the path met).
- `top-final-10` is built at commit 766ac5e, whose repair passes ran with placement estimates
  as the source of parasitics; a probe showed that repair_timing then leaves a hold miss that it
  repairs on the SPEF alone (`u_core_regs/log_data[104]`, -6.0 ps at FF, `runs/top-final-10.rst`).
  The ECO stage at this commit reads earlier passes' estimates from a SPEF file instead and adds
  a split pass that the first round does not run. Run on `top-final-7`'s routed top as
  `top-final-11` (`runs/top-final-11.rst`, `signoff-top-12`), its passes repaired misses that
  `top-final-10`'s did not see (81 functional hold buffers at FF against 1), but after its whole
  route it misses hold and slew on more endpoints at every corner and clk_q skew through the
  hierarchy (101.9 ps), so the sign-off configuration keeps `top-final-10`, whose layout files
  were put back into build/.
- The second ECO round (`make -f flow/flow.mk top-eco2`, kept wires, outside `make signoff` and
  CI) splits nets like the DFI slice's and repairs hold on the ECO'd layout's own SPEF; both
  tries on `top-final-10` stopped in routing on DRT-1231 at one pin beside no new cell, so it is
  on no layout.
- The lane's own clock report misses one of its own budgets: clk_h to clk_q 64.1 ps at SS
  against the 60 ps that the plan gives the lane trees of the 100 ps crossing budget
  (`lane-eco-3`); sign-off passes.
- Mutants (`mutants-4`): three survive in the top's draw and four in the lane's, listed as
  misses. Two of them are defects that zero-delay simulation at the ports cannot show: the
  lane's clk_q reset released through one flop (lane 1) and the core-side read data changing
  while the pclk side takes it (top 101). Assertions in `reset_sync.sv` and `core_regs.sv`
  catch both in the bench, but the tool simulates mutants without assertions. The others change
  only timing that the interface leaves open or nothing at the ports.
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check.
- Repeated code that `duplicates` lists: declarations and per-run settings in the testbench,
  the repeater chain of the tree step's gate branches against the clock step's delay chain
  (seven lines of the same shape, both stage inputs of every top stage), the analog view
  generator, the clock trunk script, and two procedures of the clock step that the ECO stage's
  trim pass repeats.
- The release run (`make signoff`) has not been run on this commit.

## Using the repository

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs (source checks, own scripts, the lane through placement, early sign-off) |
| `make bench` | the twelve bench runs with Verilator |
| `make check-bench-mutants` | two one-line faults of the RTL, each on a copy, which the bench must fail |
| `make check-fifo`, `make check-xsim`, `make check-clocks` | the FIFO pointer test, the four-state simulation, the clock-alignment simulation |
| `make -f flow/flow.mk lane-eco-abstract` | the lane to GDS, its hold ECO (the eco variant, the layout that sign-off reads) and its views |
| `make -f flow/flow.mk top-eco` | the top to GDS and through its ECO stage (repair passes on the routed top's SPEF, then the whole top routed again), the layout that sign-off reads |
| `make -f flow/flow.mk top-final` | the top to GDS on the ECO'd lane's views, which it builds first if they are stale, with its hold stage at FF after global routing; `TOP_LANE_STAGE=early LANE_ABSTRACT_SOURCE=4_cts` takes the lane's clock-tree views instead, for trials |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks (hours) |
| `make -f flow/flow.mk handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, from the layouts that the sign-off configurations name and their sign-off runs in build/signoff |
| `make check-scan`, `make check-scan-cases` | the scan shift through every chain of both placed levels, and the small cases with their defective copies |
| `make check-analog-views`, `make check-slvt`, `make check-slvt-cases` | the analog parts' views against a stand-in of the block, the SLVT share of the final netlists, and their defective cases |
| `make -f flow/flow.mk lane-clocks top-clocks flat-timing` | clock figures per level and flat timing across the hierarchy |
| `signoff run signoff/byte_lane.toml` | sign-off of a level (after the flow has built it) |

Make build/ a link to a folder outside the checkout before long runs.
