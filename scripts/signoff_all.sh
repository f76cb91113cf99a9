#!/usr/bin/env bash
# Both levels from this checkout to GDS, sign-off of each, then the project's own checks
# Every step runs even when an earlier one fails, and the summary lists the failures.
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
logs=build/signoff_all
mkdir -p "$logs"
# The lane is delivered as its hold ECO (the eco variant), whose views and GDS the top takes in
eco=build/flow/byte_lane/results/asap7/byte_lane/eco
flow="make --no-print-directory -f flow/flow.mk NUM_CORES=$cores LANE_ABSTRACT_SOURCE=6_final TOP_LANE_STAGE=final"

steps=(
  "lane_layout|$flow lane-final lane-abstract lane-eco lane-eco-abstract"
  "lane_signoff|signoff run signoff/byte_lane.toml"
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
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  echo "=== $name: $command"
  if bash -c "$command" >"$logs/$name.log" 2>&1; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (log $logs/$name.log)"
    tail -n 5 "$logs/$name.log"
    failed+=("$name")
  fi
done

echo "${#steps[@]} steps, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
