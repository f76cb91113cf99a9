#!/usr/bin/env bash
# CI checks, run side by side; prints one line a check and the count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"

for tool in yosys verilator iverilog openroad signoff python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL  tool $tool is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

lane_odb=build/flow/byte_lane/results/asap7/byte_lane/base/3_place.odb
lane_chains=build/flow/byte_lane/reports/asap7/byte_lane/base/scan_chains.txt
declare -A commands=(
  [fifo_pointer]="scripts/fifo_pointer_test.sh --build build/ci/fifo_pointer"
  [fifo_pointer_bad]="! scripts/fifo_pointer_test.sh --build build/ci/fifo_pointer_bad --pointer tests/cases/fifo_pointer_plain_gray.sv"
  [clock_alignment]="scripts/clock_alignment_sim.sh"
  [four_state]="scripts/four_state_sim.sh"
  [clock_alignment_bad]="! scripts/top_sim.sh clock_alignment SHORT_CLEAR_PIPELINE"
  [four_state_bad]="! scripts/top_sim.sh four_state NO_SHARED_Q_RESET"
  [function_top]="signoff run signoff/lobsterpot_phy.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/function_top"
  [function_lane]="signoff run signoff/byte_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/function_lane"
  [flow]="make -f flow/flow.mk lane-place lane-check lane-check-case lane-scan-case top-synth NUM_CORES=4 TOP_LANE_STAGE=early && signoff run signoff/byte_lane.toml --early $lane_odb --out build/ci/early_lane && signoff run signoff/lobsterpot_phy.toml --early \$(make -s -f flow/flow.mk top-synth-netlist TOP_LANE_STAGE=early) --out build/ci/early_top && scripts/scan_shift_sim.sh --build build/ci/scan_lane byte_lane $lane_chains $lane_odb"
  [bench_mutants]="tests/cases/bench_mutants.sh --build build/ci/bench_mutants"
  [scan_cases]="scripts/scan_shift_sim.sh --build build/ci/scan_small_lane byte_lane tests/cases/scan_lane_small_chains.txt tests/cases/scan_lane_small.v && scripts/scan_shift_sim.sh --build build/ci/scan_small_top --lane-chains tests/cases/scan_lane_small_chains.txt lobsterpot_phy tests/cases/scan_top_small_chains.txt tests/cases/scan_top_small.v tests/cases/scan_lane_small.v && tests/cases/scan_shift_bad.sh --build build/ci/scan_bad"
)
order=(fifo_pointer fifo_pointer_bad clock_alignment four_state function_top function_lane flow scan_cases bench_mutants)
later=(clock_alignment_bad four_state_bad)

declare -A pids=()
for name in "${order[@]}"; do
  bash -c "${commands[$name]}" >"$logs/$name.log" 2>&1 &
  pids[$name]=$!
done

# The failing cases share build folders with the passing ones, so they start after them
declare -A status=()
for name in clock_alignment four_state; do
  status[$name]=0
  wait "${pids[$name]}" || status[$name]=$?
done
for name in "${later[@]}"; do
  bash -c "${commands[$name]}" >"$logs/$name.log" 2>&1 &
  pids[$name]=$!
done

passed=0
failed=0
for name in "${order[@]}" "${later[@]}"; do
  if [ -z "${status[$name]:-}" ]; then
    status[$name]=0
    wait "${pids[$name]}" || status[$name]=$?
  fi
  if [ "${status[$name]}" -eq 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log $logs/$name.log)"
    tail -n 20 "$logs/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
