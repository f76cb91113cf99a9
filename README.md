# Lobsterpot-PHY

Lobsterpot-PHY is the controller-side data slice of an LPDDR5X PHY on ASAP7. It serves two x16
channels at 8533 MT/s as four byte lanes and carries one 16-beat burst per lane per 533 MHz
cycle in each direction (34.13 GB/s). Each lane (`byte_lane`) is hardened once and placed four
times along the south edge of the top (`lobsterpot_phy`), which holds the clock and reset unit,
the DFI pipeline, the APB register file, training with its pattern SRAM and four capture-log
SRAMs, and the write-delay tracking engine. The design signs off at 1.0667 GHz (clk_phy) at SS
and FF, in functional and scan-shift mode.

![Routed top](runs/lobsterpot_phy_routed.png)

The routed top (435.7 x 148.0 um die, the ECO'd top of run `top-eco-3`, the flow's final routing view): the four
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
| bench | 12 runs at most, under 40 s, BENCH PASS | 12 of 12 pass | `signoff-lane-8`, `mutants-3` |
| line and branch coverage | 90% | passes at both levels | `mutants-3`, CI |
| mutants | 85% of 30, 70% of 20 control | lane 27 of 30 (control 19 of 20), top 30 of 30 (control 17 of 20); four lane and three top survivors, listed as misses | `mutants-3` |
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
| clk_phy trunk, five taps | within 20 ps | 67.2 ps at SS, 50.1 ps at FF, routed and extracted (shared tap 60 ps early; lane taps within 11.5 ps); 3.0 ps after the tree, estimated | `top-route-2`, `top-cts-1`, `scripts/trunk_report.tcl` |
| the three clock pins of a lane | within 15 ps | 2.6 to 12.5 ps at SS, 0.6 to 8.9 ps at FF, routed and extracted | `top-route-2`, `scripts/trunk_report.tcl` |
| the twelve lane clock pins | within 20 ps | 23.2 ps at SS, 17.5 ps at FF, routed and extracted | `top-route-2`, `scripts/trunk_report.tcl` |
| top skew in one domain | 100 ps through the hierarchy | 221.6 ps (clk_h), 211.6 ps (clk_q), 530.4 ps (clk_phy) at SS, flat, routed | `flat-timing-1`, `scripts/flat_timing.tcl` |
| divided clock insertion, top registers | 714 ps | 504.6 to 608.8 ps (clk_h), 544.6 to 680.7 ps (clk_q) at SS, ECO'd top, routed and extracted | `top-eco-3`, `scripts/clock_report.tcl` |
| clock insertion to the lane registers, flat | 595 ps (clk_phy), 714 ps (clk_h, clk_q) | 558 ps, 568 ps, 597 ps at SS | `flat-timing-1` |
| ratio crossings, top registers | 100 ps | 205 ps at SS, routed and flat; top into lanes 59 ps | `flat-timing-1` |
| top clocks of the second pass, routed and extracted | skew 80 ps, crossings 100 ps | ECO'd top: skew 63.8, 104.2 and 136.1 ps at SS (clk_phy, clk_h, clk_q), clk_q 130.2 ps at FF; crossings among the top's registers 172.8 and 169.5 ps at SS (before the ECO: clk_h 121.8, clk_q 110.9, crossings 147.2 and 169.0 ps) | `top-eco-3`, `scripts/clock_report.tcl` |
| top trunk of the second pass, routed and extracted | taps within 20 ps, a lane's pins 15 ps, the twelve 20 ps, forwarded clocks 30 ps | ECO'd top: taps 71.2 ps at SS and 51.8 ps at FF, lane pins 9.4 to 13.6 ps, the twelve 22.0 ps at SS and 15.5 ps at FF, forwarded clocks 12.6 to 22.4 ps before their DFI registers' mean | `top-eco-3`, `scripts/trunk_report.tcl` |
| top clocks after the second pass's clock step, placement estimate | skew 80 ps, crossings 100 ps, lane pins 15 and 20 ps | on the signed-off lane's views: skew 4.7, 90.4 and 75.8 ps at SS (clk_phy, clk_h, clk_q), clk_q 82.4 ps at FF; crossings among the top's registers 105.1 and 123.4 ps; lane pins within 12.2 ps, twelve within 12.7 ps, forwarded clocks 21 to 30 ps before their DFI registers' mean | `top-final-1` |
| top setup slack, every mode and corner | 0 | ECO'd top: -802.6 ps at SS (7 endpoints) and -196.6 ps at TT (2) into the divider sets' `clear_pipe[0]`, behind hold buffers that the ECO's setup pass used as wire repeaters; the rest passes | `signoff-top-4` |
| top hold slack | 0 | ECO'd top: func -27.2 ps (191 endpoints at FF), shift -27.2 ps (196 at FF), -9.0 ps at SS; shift output hold passes (before the ECO: func -55.4 ps on 739, shift -73.7 ps on 1,023) | `signoff-top-4` |
| top static IR drop, 30 M9 feed points | 2% | VDD 1.14%, VSS 1.03% (ECO'd top with its M8 straps at 5.4 um) | `signoff-top-4` |
| top LVS, routing, DRC | clean | LVS passes, no open, short or rule violation, DRC passes | `signoff-top-4` |
| top routing | clean | no overflow; the ECO'd top routed whole again, clean after ten passes, 2 h 37 min at 14 threads | `top-eco-3` |
| scan chains, both levels | every chain shifts | lane 8 chains, top 8 chains with 8 lockups, 40 of 40 pass on the placed netlists | `scripts/scan_shift_sim.sh`, `top-final-3` |
| top cells of its own at synthesis | about 16,000 (size check: 48,000 without buffers and ties) | 48,872, of which 44,609 without buffers and ties | `top-place-3` |
| SLVT share of cells | at most 35% | 0.72% of 181,328 cells (four lanes and the ECO'd top) | `make check-slvt` on `lane-rebuild-2` and `top-eco-3` |
| FIFO Gray pointer, every even depth 6 to 16 | one bit per step | passes; fails on a plain Gray pointer | `scripts/fifo_pointer_test.sh` |
| clk_h and clk_q of all lanes on one clk_phy edge | every edge | 200 clk_h and 100 clk_q edges aligned | `scripts/clock_alignment_sim.sh` |
| no unknown control output after reset | none | none | `scripts/four_state_sim.sh` |

The lane is signed off: its second pass (`lane-route-2`, `lane-eco-3`) gives SIGNOFF PASS in
`signoff-lane-3`, and the same lane rebuilt from the repository on two new machines
(`lane-rebuild-1`, `lane-rebuild-2`) gives SIGNOFF PASS again in `signoff-lane-4` and
`signoff-lane-5`; its release run passes too (`signoff-lane-6`). Rebuilt once more on the
machine of `lane-rebuild-3` (commit 43e0dcb's flow), it signs off again with the same figures
(`signoff-lane-7`). The top is not signed off. Its
second pass, built again from commit 8086227 (`top-final-5`), went through its ECO stage
(`top-eco-3`, commit e2a7873's flow): the repair passes, then the whole top routed again on
their placement, clean in ten passes, after a route that kept the other nets' wires came back to
the same 1,305 violations four times. The whole sign-off run on it (`signoff-top-4`) gives
SIGNOFF FAIL with 26 groups passing (DRC, LVS, routing, IR at 1.14%, equiv, rtl, gatesim,
crossings and the rest): slack fails on the divider clear net (-802.6 ps at SS, behind hold
buffers that the ECO's setup pass used as wire repeaters, which electrical also counts) and on
hold (-27.2 ps at FF on 191 endpoints, moved by the whole route), and clock-pin slew at TT stays
open (178.7 ps on 63 pins). A second ECO round on that layout's own parasitics, with the other
wires kept (`make -f flow/flow.mk top-eco2`, commit 92d9102), is the next step for those; it
has not been signed off. Skew and crossings among the top's registers (clk_q 136.1 ps, crossings
172.8 ps at SS) and the taps (71.2 ps) come from the tree stage. See signoff/pending and
`runs/top-final-5.rst`.

The top was built again (`top-final-6`, commit 8e03869's flow) with a tree stage that
balances on the slow corner alone, with SLVT tree buffers, gate branches without a tree and
large trees cut in compact parts. After its tree, on the placement estimate, clk_h skew is
62.3 ps and clk_q 75.8 ps at SS, the crossings among the top's registers 86.4 and 106.6 ps (the
capture-log reader, 296 um from the shared tap), the taps 1.2 ps apart and the twelve lane pins
within 13.4 ps. Routed and extracted, before its ECO, the crossings read 88.1 and 131.3 ps at SS
(top-final-4: 147.2 and 169.0) but skew 129.7 and 137.7 ps and the taps 80.2 ps: the shared
tap's branch, matched to the lane paths in wire, comes 34 ps before its estimate and the lane
taps 35 to 46 ps after theirs. A partial sign-off of that layout (slack, clocks, electrical,
routing) has routing passing, setup failing only on `scan_in[35]` (-40.4 ps), hold and the
divider clear net's slew as the flow leaves them before the ECO, and clock-pin slew at TT of
221.2 ps on 438 pins (38 of 40 clock items pass). The ECO's repair passes put
1,452 hold cells in, too many for a route that keeps the other wires (19,310, then 22,041
violations, stopped); the whole top routed again on their placement reached one violation (an
M2 spacing beside a training gate's first delay stage, the same as in the base route) and had no
GDS when this was written. The top's figures
in the table above stay those of `top-eco-3` and `signoff-top-4` until this build is signed
off; see `runs/top-final-6.rst`.
The design is not signed off.

## Status

RTL: the first pass was built on the RTL frozen at 3da8289. Since then the RTL changed twice,
each for a named reason: b81d385 for review cases 5 and 6 (a write-delay change takes effect
only with the write path empty; `clk_rst_n` alone holds the core until the divided clocks run
again, the capture FIFOs left running), whose bench runs `wrdelay` and `reset_clk` failed on
3da8289, and 8102482 for the sign-off rtl check (the LFSR keeps one state instead of four whose
bits synthesis merged). The layouts of the second pass use this RTL.

Where the figures come from: the lane's from its second pass, `lane-route-2` and `lane-eco-3`
(the flow of commit 0105445), and its sign-off run `signoff-lane-3` (SIGNOFF PASS), recorded in
the commit that adds `runs/lane-eco-3.rst`, and repeated by `lane-rebuild-1` and
`signoff-lane-4` on the flow of commit a9b6d68 (the commit that adds `runs/lane-rebuild-1.rst`
records them), and again by `lane-rebuild-2` and `signoff-lane-5` on commit 8086227 (recorded
in commit 6c8c027), whose release run `signoff-lane-6` (configuration of commit f250002) passes
too; the top's routed second pass from `top-final-4` (commit 1e1bf19's flow, on the
tree of `top-cts-fix-1`, commit c3db24f's clock step) and its partial sign-off
`signoff-top-3a`, recorded in `runs/top-final-4.rst` (the commit that adds that record's
sign-off section); earlier routed figures from `top-final-3` and `signoff-top-2a`
(`runs/top-final-3.rst`); the top's first-pass figures from `top-route-2` and `signoff-top-1`
(commits 610b39d and 42cab95) with `flat-timing-1` and `shift-timing-1`; the top's clock
figures after the tree of the second pass from `top-tree-trial-2`,
`top-early-1` (on the lane's clock-tree views) and `top-final-1` (on the signed-off lane's
views, commit 7b893a6's flow, repeated by `top-final-2` on commit 9575223's flow), all after the
clock tree with placement-estimated parasitics. The
top's bench, coverage and mutant figures come from a run of those checks on commit 7f3584c.
The top's current figures come from `top-eco-3` (the ECO stage of `top-final-5`, commit e2a7873's
flow) and its whole sign-off run `signoff-top-4`, recorded in `runs/top-final-5.rst` (the commit
that adds its `signoff-top-4` section); the rows that name `top-final-4` or `signoff-top-3a` are
from before the ECO.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table
  (doc/design_review.rst), with the closure review's cases C1 to C5 and the second review's
  cases 5 and 6.
- Full RTL of both levels, the reference model and the self-checking top-level testbench, which
  now covers a write-delay change under traffic, `clk_rst_n` alone in mid-traffic and an idle
  lane outside the training mask (12 runs).
- Constraints for both levels in `func` and `shift` mode. The lanes' scan ports are timed on
  their chain's clock in functional mode.
- Scan chains stitched by location at both levels; all 40 chains shifted through the first
  pass's final netlists.
- Shift-mode sessions of the flow and flat timing time the registers behind test-enabled clock
  gates (`shift-timing-1`).
- The top's clock structure (design plan, "Top register trees"): every tree aimed inside its
  lanes' register window, the divider sets' registers on a matched branch, synthesis gates on an
  early branch, SRAM pins on their own buffers, the APB mux's test input from the trunk, the
  forwarded DFI clocks on their DFI registers (`top-tree-trial-2`, `top-early-1`).
- Every top port has a buffer, and the lanes stand on a band of port-buffer rows
  (`top-early-1`, 64,470 um2 against the goal of 64,500).
- The top's flow takes the lane's final views by make dependency.
- Black-box views of the analog parts (views/, `make check-analog-views`) and the SLVT share
  (`make check-slvt`: 0.42% of the first pass's cells, limit 35%).

Closed in the second pass, besides: the lane, to GDS with its hold ECO and a whole sign-off run
that passes (`signoff-lane-3`).

Open (signoff/pending):
- The lane's own clock report misses one of its own budgets: clk_h to clk_q 64.1 ps at SS
  against the 60 ps that the plan gives the lane trees of the 100 ps crossing budget
  (`lane-eco-3`); sign-off passes.
- The top's second pass (`top-final-5`, commit 8086227) with its ECO stage (`top-eco-3`,
  commit e2a7873's flow) is routed and signed off as a whole run (`signoff-top-4`): SIGNOFF FAIL,
  26 groups passing. The ECO stage's trim pass took 114 head stages and 181 leaf stages out of
  late register trees on the extracted arrivals at SS, its clock pass split 54 slow clock
  leaves, and its hold and setup passes took 1,392 cells in all; the routing step then routed
  the whole top again on that placement (ten passes, 2 h 37 min at 14 threads), since routing
  with the other nets' wires kept came back to the same 1,305 violations in four tries, in the
  training lanes' clock-gate clusters of the north strip. The retry routine now stops when a
  try ends where the one before it did, and frees every pin that DRT-1231 names in one try
  (commit 43e0dcb, in the lane's rebuild `lane-rebuild-3`).
- Top setup and electrical: -802.6 ps at SS on 7 endpoints and -196.6 ps at TT on 2, all into
  the divider sets' `clear_pipe[0]`; slew on 164 pins at SS (worst 1.017 ns) and capacitance on
  13 (worst 51.5 fF against 23.04). The ECO's setup pass ran `repair_design` with the kit's hold
  buffers allowed, and it put 48 HB1xp67 in as wire repeaters, three on the clear net. The pass
  bars them now (commit 43e0dcb); `top-final-6` is the first build with it.
- Top hold: func -27.2 ps at FF on 191 endpoints, shift -27.2 ps on 196, -9.0 ps at SS and
  -13.5 ps at TT on a few (`signoff-top-4`; before the ECO -55.4 ps on 739 and -73.7 ps on
  1,023). The repair passes repaired to +5 ps on the base route's parasitics, and the whole route
  moved them; shift output hold now passes. The second ECO round (`make -f flow/flow.mk
  top-eco2`, commit 92d9102) repairs hold and setup on the ECO'd layout's own parasitics and
  keeps every other wire; its repair passes took 455 cells (the clear net from -802.5 to +10.4
  ps and hold at FF from -27.2 to +5.0 ps in their sessions); its routing with kept
  wires stopped on DRT-1231 on three pins, one freed a try at about 50 min each, and was stopped
  by hand in its third try (`top-eco2-1`); it has no GDS or sign-off.
- The top's clocks, routed and extracted, on the ECO'd top (`top-eco-3`): clk_h skew 104.2 ps
  and clk_q 136.1 ps at SS (limit 80), crossings among the top's registers 172.8 and 169.5 ps
  (limit 100), taps 71.2 ps apart and the twelve lane pins 22.0 ps at SS (limits 20); divided
  insertion passes (at most 680.7 ps, limit 714) and the forwarded clocks sit 12.6 to 22.4 ps
  before their DFI registers' mean (limit 30). The trim pass put the lane taps' trees on their
  targets, but the shared clk_q tree (869 registers, mean 628.5 ps against 575.7) has no head
  stage to take out. Causes found earlier: the tree stage balances in a session with both
  corners loaded, where a divided clock's arrival at SS reads 38 ps early, and routing moves the
  trees 20 to 42 ps from the placement estimate; the fix is in the tree stage, with a rebuild of
  the top.
- Clock-pin slew at TT: 178.7 ps on 63 of 9,071 clock pins (`signoff-top-4`; 175.7 ps on 477
  before the ECO's clock pass; limit 60). The worst pin, the shared clk_h reset synchroniser,
  hangs at the far end of a 12-sink leaf net whose BUFx16f driver has a 10.8 ps edge at its
  output; the wire makes the edge. Not traced further.
- IR passes on the ECO'd top with its M8 straps at 5.4 um: VDD 1.14%, VSS 1.03% (`signoff-top-4`;
  1.79% and 1.56% before; limit 2%).
- The north strip keeps its layout (placement target 0.62, `top-density-trial-1`). One site of
  padding on every cell (`top-padding-trial-1`) lowered the strip's busy share by 4 to 10
  points and halved the global route's time, but the registers that left the strip doubled the
  clock skew (clk_q 189.6 ps at SS), so it is not taken. The training lanes are 59% of the
  strip's cell area. After the
  hold stage at 6 ps in `top-final-3` its five worst 20-um squares held 47 to 75% of their area.
  Of those 6,600 hold cells, 2,778 serve scan-in pins and about 3,800 D pins and port buffers in shift mode, where
  OpenSTA keeps the scan flops' D hold checks that the library states only for SE low; sign-off
  runs OpenSTA too, so they are repaired. Chains ordered leaf by leaf have not been tried.
- Mutants (`mutants-3`): three survive in the top's draw and four in the lane's, listed as
  misses. Two of them are defects that zero-delay simulation at the ports cannot show: the
  lane's clk_q reset released through one flop (lane 1) and the core-side read data changing
  while the pclk side takes it (top 101). Assertions in `reset_sync.sv` and `core_regs.sv`
  catch both in the bench, but the tool simulates mutants without assertions. The others change
  only timing that the interface leaves open or nothing at the ports.
- The top's own logic is three times the plan's estimate of 16,000 cells, most of it in
  training; without buffers and ties it stays under the 48,000 of the size check.
- Repeated code that `duplicates` lists in the testbench (its wait loops, checked writes and
  reset-held accesses are tasks now; declarations and per-run settings remain), the repeater
  chain of the tree step's gate branches against the clock step's delay chain (seven lines of the
  same shape, both stage inputs of every top stage), the analog view generator
  and the clock trunk script is not yet factored; the ECO stage's trim pass repeats two
  procedures of the clock step, which every stage of the top hashes.

## Using the repository

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13 and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs (source checks, own scripts, the lane through placement, early sign-off) |
| `make bench` | the twelve bench runs with Verilator |
| `make check-fifo`, `make check-xsim`, `make check-clocks` | the FIFO pointer test, the four-state simulation, the clock-alignment simulation |
| `make -f flow/flow.mk lane-final lane-abstract lane-eco lane-eco-abstract LANE_ABSTRACT_SOURCE=6_final` | the lane to GDS, its hold ECO (the eco variant) and its views |
| `make -f flow/flow.mk top-final` | the top to GDS on the ECO'd lane's views, which it builds first if they are stale, with its hold stage at FF after global routing; `TOP_LANE_STAGE=early LANE_ABSTRACT_SOURCE=4_cts` takes the lane's clock-tree views instead, for trials |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks (hours) |
| `make -f flow/flow.mk handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make check-scan`, `make check-scan-cases` | the scan shift through every chain of both placed levels, and the small cases with their defective copies |
| `make check-analog-views`, `make check-slvt`, `make check-slvt-cases` | the analog parts' views against a stand-in of the block, the SLVT share of the final netlists, and their defective cases |
| `make -f flow/flow.mk lane-clocks top-clocks flat-timing` | clock figures per level and flat timing across the hierarchy |
| `signoff run signoff/byte_lane.toml` | sign-off of a level (after the flow has built it) |

Make build/ a link to a folder outside the checkout before long runs.
