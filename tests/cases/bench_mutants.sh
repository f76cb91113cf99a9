#!/usr/bin/env bash
# One-line faults of the RTL that the bench must fail, each with its own error line. Each fault
# goes into a copy of its file under the build folder, and the bench is built on that copy.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
usage="usage: tests/cases/bench_mutants.sh [--build DIR]"

build="$root/build/bench_mutants"
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="${2:-}"; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; echo "FAIL  unknown option $1"; exit 1 ;;
  esac
done
case "$build" in
  /*) ;;
  *) build="$root/$build" ;;
esac

# name|file|line|old text|new text|bench run|error the run must print
faults=(
  "popcount_carry|rtl/train_lane.sv|165|carry = {twos[0] & unit[1], twos[0] ^ unit[1]};|carry = {twos[0] & unit[1], twos[1] ^ unit[1]};|training|MISMATCH_0_0 (200) reads 00000006, expected 00000004"
  "phase1_select|rtl/train_lane.sv|362|wr_en[0] ? expected_high : expected_low, expected_low};|wr_en[1] ? expected_high : expected_low, expected_low};|training|lane 1 tx word from edge"
)

passed=0
failed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file line old new run expected <<< "$fault"
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  copy="$work/$(basename "$file")"

  # The line must hold the old text exactly once
  if ! python3 - "$root/$file" "$line" "$old" "$new" "$copy" <<'PYTHON'
import sys
source, number, old, new, copy = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]
lines = open(source).read().split("\n")
if number > len(lines) or lines[number - 1].count(old) != 1:
    sys.exit(1)
lines[number - 1] = lines[number - 1].replace(old, new)
open(copy, "w").write("\n".join(lines))
PYTHON
  then
    echo "FAIL  $name: $file line $line does not hold '$old'"
    failed=$((failed + 1))
    continue
  fi
  python3 - "$root/designs/lobsterpot_phy.json" "$file" "$copy" "$work/design.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[3] if f == sys.argv[2] else f for f in design["files"]]
json.dump(design, open(sys.argv[4], "w"), indent=2)
PYTHON

  BENCH_BUILD="$work/bench" DESIGN_JSON="$work/design.json" "$root/scripts/run_bench.sh" "$run" \
    > "$work/run_bench.log" 2>&1
  status=$?
  log="$work/bench/$run.log"
  if [ $status -eq 0 ]; then
    echo "FAIL  $name: bench run $run passed on $file line $line '$new'"
    failed=$((failed + 1))
  elif ! grep -q '^FAIL  ' "$work/run_bench.log" || [ ! -f "$log" ]; then
    echo "FAIL  $name: the bench did not run (see $work/run_bench.log)"
    failed=$((failed + 1))
  elif ! grep -qF "ERROR" "$log" || ! grep -F "ERROR" "$log" | grep -qF "$expected"; then
    echo "FAIL  $name: bench run $run failed without '$expected' (see $log)"
    failed=$((failed + 1))
  else
    echo "PASS  $name: bench run $run fails ($(grep -F "ERROR" "$log" | grep -F "$expected" | head -1 | cut -c1-100))"
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
