#!/usr/bin/env bash
# Both levels from this checkout to GDS, sign-off of each, then the project's own checks
# Every step runs even when an earlier one fails, and the summary lists the failures.
set -uo pipefail
cd "$(dirname "$0")/.."
# The lane's and the top's records were made at 8 and 12 threads, and a run repeats exactly only
# at its own count. The lane's sign-off runs at 3 beside the top's layout.
lane_cores=${LANE_CORES:-8}
top_cores=${TOP_CORES:-12}
logs=build/signoff_all
mkdir -p "$logs"
# The lane is delivered as its hold ECO (the eco variant), whose views and GDS the top takes in
eco=build/flow/byte_lane/results/asap7/byte_lane/eco
options="LANE_ABSTRACT_SOURCE=6_final TOP_LANE_STAGE=final"
lane_flow="make --no-print-directory -f flow/flow.mk NUM_CORES=$lane_cores $options"
flow="make --no-print-directory -f flow/flow.mk NUM_CORES=$top_cores $options"

# A step whose name ends in '&' runs beside the steps after it
steps=(
  "lane_layout|$lane_flow lane-final lane-abstract lane-eco lane-eco-abstract"
  "lane_signoff&|signoff run -j 3 signoff/byte_lane.toml"
  "top_layout|$flow top-eco"
  "top_signoff|signoff run signoff/lobsterpot_phy.toml"
  "scan_shift|make --no-print-directory check-scan LANE_ABSTRACT_SOURCE=6_final"
  "lane_clocks|$flow lane-clocks CLOCK_ODB=\$PWD/$eco/6_final.odb CLOCK_SPEF=\$PWD/$eco/6_final.spef"
  "top_clocks|$flow top-clocks CLOCK_ODB=\$PWD/build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/eco/6_final.odb CLOCK_SPEF=\$PWD/build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/eco/6_final.spef"
  "trunk|$flow top-trunk TRUNK_ODB=\$PWD/build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/eco/6_final.odb TRUNK_SPEF=\$PWD/build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/eco/6_final.spef"
  "flat_timing|$flow flat-timing"
  "crossings|$flow crossing-report"
  "slvt|make --no-print-directory check-slvt"
  "lane_clocks_case|$flow lane-clocks-case"
  "flat_timing_case|$flow flat-timing-case"
  "trunk_case|$flow top-trunk-case"
  "crossings_case|$flow crossing-report-case"
  "slvt_cases|make --no-print-directory check-slvt-cases"
  "analog_views|make --no-print-directory check-analog-views"
  "fifo_pointer|scripts/fifo_pointer_test.sh --build build/signoff_all/fifo_pointer"
  "clock_alignment|scripts/clock_alignment_sim.sh"
  "four_state|scripts/four_state_sim.sh"
)

failed=()
verdict() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (log $logs/$name.log)"
    tail -n 5 "$logs/$name.log"
    failed+=("$name")
  fi
}

background=()
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  echo "=== $(date +%H:%M:%S) $name: $command"
  if [ "${name%&}" != "$name" ]; then
    name=${name%&}
    bash -c "$command" >"$logs/$name.log" 2>&1 &
    background+=("$name:$!")
    continue
  fi
  bash -c "$command" >"$logs/$name.log" 2>&1
  verdict "$name" $?
done
for job in "${background[@]}"; do
  status=0
  wait "${job#*:}" || status=$?
  verdict "${job%%:*}" $status
done

echo "${#steps[@]} steps, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
