#!/usr/bin/env bash
# Defective copies of a stitched netlist and its chains report, each of which the scan shift
# simulation must fail with its own FAIL line. The defect goes into the level's own netlist
# and report, on its first chain. Without arguments the small lane in this folder is used.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
usage="usage: tests/cases/scan_shift_bad.sh [--simulator verilator|icarus] [--build DIR]
       [--cases NAME,...] [--lane-chains LANE_REPORT] [LEVEL CHAINS_REPORT NETLIST...]"

simulator=verilator
build="$root/build/scan_shift/bad"
cases="skip,off-by-one,tie-out,drop-chain,missing-file,simulator-error"
lane_chains=()
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator="${2:-}"; shift 2 ;;
    --build) build="${2:-}"; shift 2 ;;
    --cases) cases="${2:-}"; shift 2 ;;
    --lane-chains) lane_chains=(--lane-chains "${2:-}"); shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "FAIL  unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
level="${1:-byte_lane}"
report="${2:-$root/tests/cases/scan_lane_small_chains.txt}"
netlist="${3:-$root/tests/cases/scan_lane_small.v}"
others=("${@:4}")
for file in "$report" "$netlist" "${others[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  missing file $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"
rewire="$root/tests/cases/scan_rewire.py"
chain=$(awk '/^chain / { print $2; exit }' "$report")
length=$(awk '/^chain / { print $10; exit }' "$report")

# Each case: defect, then the line the check must print
passed=0
failed=0
for name in ${cases//,/ }; do
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  case_report="$report"
  case_netlist="$netlist"
  case "$name" in
    skip)
      case_netlist="$work/netlist.v"
      python3 "$rewire" skip "$netlist" "$case_netlist" --report "$report" --chain "$chain"
      expected="^FAIL  scan_out\[$chain\] .*length $length/$((length - 1))," ;;
    off-by-one)
      case_report="$work/chains.txt"
      python3 "$rewire" off-by-one "$report" "$case_report" --chain "$chain"
      expected="^FAIL  scan_out\[$chain\] .*length $((length + 1))/$length," ;;
    tie-out)
      case_netlist="$work/netlist.v"
      python3 "$rewire" tie-out "$netlist" "$case_netlist" --chain "$chain"
      expected="^FAIL  scan_out\[$chain\] .*scan_out never toggles" ;;
    drop-chain)
      case_report="$work/chains.txt"
      python3 "$rewire" drop-chain "$report" "$case_report" --chain "$chain"
      expected="^FAIL  scan_out\[$chain\] not in the report" ;;
    missing-file)
      case_netlist="$work/no_such_netlist.v"
      expected="^FAIL  missing or empty file" ;;
    simulator-error)
      case_netlist="$work/netlist.v"
      sed '0,/^endmodule/s// INVx1_ASAP7_75t_R broken (.A(scan_en), .Z(scan_en_n));\nendmodule/' \
        "$netlist" > "$case_netlist"
      expected="^FAIL  $simulator did not finish" ;;
    *)
      echo "FAIL  unknown case $name"
      failed=$((failed + 1))
      continue ;;
  esac

  "$root/scripts/scan_shift_sim.sh" --simulator "$simulator" --build "$work/run" \
    "${lane_chains[@]}" "$level" "$case_report" "$case_netlist" "${others[@]}" \
    > "$work/check.log" 2>&1
  status=$?
  line=$(grep -E -m1 "$expected" "$work/check.log")
  if [ "$status" -ne 0 ] && [ -n "$line" ] && grep -q "^scan shift $level: " "$work/check.log"
  then
    echo "PASS  $name fails the check: $line"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, no line matching '$expected' (log $work/check.log)"
    tail -n 12 "$work/check.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
