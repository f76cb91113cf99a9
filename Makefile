# Lobsterpot-PHY build and checks
SHELL := /bin/bash
LEVELS := byte_lane lobsterpot_phy

.PHONY: test bench check-bench-mutants check-fifo check-xsim check-clocks check-scan check-scan-cases \
  check-analog-views check-slvt check-slvt-cases signoff-function signoff

# Everything CI runs
test:
	bash .ci/run

# Testbench, direct Verilator runs
bench:
	scripts/run_bench.sh

# One-line faults of the RTL, each of which the bench must fail
check-bench-mutants:
	tests/cases/bench_mutants.sh

# Own checks
check-fifo:
	scripts/fifo_pointer_test.sh

check-xsim:
	scripts/four_state_sim.sh

check-clocks:
	scripts/clock_alignment_sim.sh

# Scan shift on the small stitched cases, which must pass, and on their defective copies,
# which must fail
check-scan-cases:
	scripts/scan_shift_sim.sh --build build/scan_shift/small_lane byte_lane \
	  tests/cases/scan_lane_small_chains.txt tests/cases/scan_lane_small.v
	scripts/scan_shift_sim.sh --build build/scan_shift/small_top \
	  --lane-chains tests/cases/scan_lane_small_chains.txt lobsterpot_phy \
	  tests/cases/scan_top_small_chains.txt tests/cases/scan_top_small.v tests/cases/scan_lane_small.v
	tests/cases/scan_shift_bad.sh --build build/scan_shift/bad

# Analog part views of the four lanes against a stand-in of the block at its port budgets,
# which must pass, and two defective views, which must fail. The views must match their
# generator's output. The top has no Liberty abstract yet: with one, run the check on its views
# and on the mean clk_phy arrival at its TX registers, measured at each corner.
ANALOG_CHECK = sta -no_splash -exit scripts/analog_views_check.tcl
ANALOG_BUILD = build/analog_views
# The stand-in's own mean arrival
ANALOG_STANDIN = ANALOG_BLOCK_LIB_SS=tests/cases/lobsterpot_phy_standin_ss.lib \
  ANALOG_BLOCK_LIB_FF=tests/cases/lobsterpot_phy_standin_ff.lib \
  ANALOG_TX_ARRIVAL_SS=570 ANALOG_TX_ARRIVAL_FF=570
check-analog-views:
	mkdir -p $(ANALOG_BUILD)
	iverilog -t null views/verilog/*.v
	scripts/analog_views.py --out $(ANALOG_BUILD)/generated > /dev/null
	diff -r $(ANALOG_BUILD)/generated views/liberty
	$(ANALOG_STANDIN) ANALOG_WORK=$(ANALOG_BUILD)/standin $(ANALOG_CHECK)
	if $(ANALOG_STANDIN) ANALOG_WORK=$(ANALOG_BUILD)/late_setup ANALOG_PART_LIBS_SS="tests/cases/lp_serializer_late_setup_ss.lib \
	  views/liberty/lp_deserializer_ss.lib views/liberty/lp_delay_line_ss.lib" \
	  $(ANALOG_CHECK) > $(ANALOG_BUILD)/late_setup.log 2>&1; then \
	  echo "analog_views_check passed a serializer 15 ps over its setup budget"; exit 1; fi
	grep "FAIL  SS  lane 0 TX: setup slack -14.0 ps" $(ANALOG_BUILD)/late_setup.log
	if $(ANALOG_STANDIN) ANALOG_WORK=$(ANALOG_BUILD)/narrow ANALOG_PART_LIBS_SS="views/liberty/lp_serializer_ss.lib \
	  views/liberty/lp_deserializer_ss.lib tests/cases/lp_delay_line_narrow_ss.lib" \
	  $(ANALOG_CHECK) > $(ANALOG_BUILD)/narrow.log 2>&1; then \
	  echo "analog_views_check passed a delay line with a 4-bit code"; exit 1; fi
	grep "FAIL  SS  south edge: lp_delay_line tx_dly (input, 4 bits) meets tx_dly_l0" $(ANALOG_BUILD)/narrow.log

# SLVT share of the block from the final netlists of both levels (the lane and the ECO'd top)
check-slvt:
	scripts/slvt_share.py $(TOP_LANE_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.v

# The share check on two small defective lanes, which must fail: one over the share and one
# cut off inside an instance
check-slvt-cases:
	mkdir -p build/slvt_share
	if scripts/slvt_share.py tests/cases/slvt_lane_over_limit.v tests/cases/slvt_top_small.v \
	  > build/slvt_share/over_limit.log; then echo "slvt_share passed a block at 37% SLVT"; exit 1; fi
	grep "FAIL  SLVT share of the block 36.96%" build/slvt_share/over_limit.log
	if scripts/slvt_share.py tests/cases/slvt_lane_truncated.v tests/cases/slvt_top_small.v \
	  > build/slvt_share/truncated.log; then echo "slvt_share read a lane cut off inside an instance"; exit 1; fi
	grep "FAIL  cannot read tests/cases/slvt_lane_truncated.v" build/slvt_share/truncated.log

# Sign-off, source checks only
signoff-function:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

# Every level from this checkout to GDS, its sign-off and the project's own checks. It takes
# hours; the hand-off views follow with make handoff.
signoff:
	scripts/signoff_all.sh

include flow/flow.mk

# Scan shift through every chain of both placed levels
SCAN_LANE_CHAINS = $(LANE_WORK)/reports/asap7/byte_lane/base/scan_chains.txt
SCAN_TOP_CHAINS = $(TOP_WORK)/reports/asap7/lobsterpot_phy/base/scan_chains.txt
check-scan:
	scripts/scan_shift_sim.sh --build build/scan_shift/byte_lane byte_lane \
	  $(SCAN_LANE_CHAINS) $(LANE_RESULTS)/3_place.odb
	scripts/scan_shift_sim.sh --build build/scan_shift/lobsterpot_phy \
	  --lane-chains $(SCAN_LANE_CHAINS) lobsterpot_phy $(SCAN_TOP_CHAINS) \
	  $(TOP_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.odb

# CI: the test command of the README. Checks run side by side, two flow threads each for
# the lane and four for the sign-off benches, and every check's log lands in build/ci/.
ci:
	scripts/ci.sh
