# Lobsterpot-PHY build and checks
SHELL := /bin/bash
LEVELS := byte_lane lobsterpot_phy

.PHONY: test bench check-fifo check-xsim check-clocks signoff-function signoff-early signoff clean-signoff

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

# Sign-off, source checks only
signoff-function:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

include flow/flow.mk

# CI: the test command of the README. Checks run side by side, two flow threads each for
# the lane and four for the sign-off benches, and every check's log lands in build/ci/.
ci:
	scripts/ci.sh
