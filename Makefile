# Lobsterpot-PHY build and checks
SHELL := /bin/bash
LEVELS := byte_lane lobsterpot_phy

.PHONY: test bench check-fifo check-xsim check-clocks check-scan check-scan-cases signoff-function signoff

# Everything CI runs
test:
	bash .ci/run

# Testbench, direct Verilator runs
bench:
	scripts/run_bench.sh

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
