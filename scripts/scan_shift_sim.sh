#!/usr/bin/env bash
# Gate-level scan shift through every chain of a level, checked against its chains report
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
usage="usage: scripts/scan_shift_sim.sh [--lane-chains LANE_REPORT] [--simulator verilator|icarus]
       [--build DIR] [--timeout SECONDS] LEVEL CHAINS_REPORT NETLIST...
  byte_lane:      NETLIST is the lane's netlist
  lobsterpot_phy: NETLIST is the top's netlist, then the lane's; --lane-chains is required
  A NETLIST ending in .odb is a database, whose netlist is written into the build folder."

lane_chains=""
simulator=verilator
build=""
time_limit=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --lane-chains) lane_chains="${2:-}"; shift 2 ;;
    --simulator) simulator="${2:-}"; shift 2 ;;
    --build) build="${2:-}"; shift 2 ;;
    --timeout) time_limit="${2:-}"; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "FAIL  unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "$usage"
  echo "FAIL  missing arguments"
  exit 1
fi
level="$1"
chains="$2"
shift 2
netlists=("$@")

give_up() {
  echo "FAIL  $1"
  echo "scan shift $level: 0 chains passed, 0 failed, 1 other check failed"
  exit 1
}

case "$level" in
  byte_lane) level_define="" ;;
  lobsterpot_phy) level_define="-DSCAN_TOP" ;;
  *) give_up "unknown level $level (byte_lane or lobsterpot_phy)" ;;
esac
case "$simulator" in
  verilator) tools=(verilator make g++) ;;
  icarus) tools=(iverilog vvp) ;;
  *) give_up "unknown simulator $simulator" ;;
esac
for tool in python3 yosys timeout "${tools[@]}"; do
  command -v "$tool" >/dev/null 2>&1 || give_up "tool $tool is missing"
done

sequential_models="$root/tests/cases/models/asap7_sequential.v"
sram_model="$root/tests/cases/models/fakeram_256x128.v"
liberty_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
inputs=("$chains" "${netlists[@]}" "$sequential_models" "$sram_model" "$root/tb/scan_shift_tb.sv")
if [ "$level" = lobsterpot_phy ]; then
  [ -n "$lane_chains" ] || give_up "the top needs the lane's report: --lane-chains LANE_REPORT"
  [ ${#netlists[@]} -ge 2 ] || give_up "the top needs its netlist and the lane's"
  inputs+=("$lane_chains")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || give_up "missing or empty file $file"
done
[ -d "$liberty_dir" ] || give_up "no Liberty folder $liberty_dir"

build="${build:-$root/build/scan_shift/$level}"
mkdir -p "$build" || give_up "cannot make $build"
rm -rf "$build/obj" "$build"/{setup.json,trace.txt,scan_shift.vvp,yosys.log,compile.log} \
  "$build"/{simulation.log,liberty_cells.txt,liberty_cells.ys,liberty_cells.v,stub_cells.v} \
  "$build"/write_netlist_*
start=$SECONDS

# Netlists of databases
for position in "${!netlists[@]}"; do
  database="${netlists[$position]}"
  [[ "$database" == *.odb ]] || continue
  command -v openroad >/dev/null 2>&1 || give_up "tool openroad is missing"
  stem="$build/write_netlist_$position"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$stem.v" > "$stem.tcl"
  timeout "$time_limit" openroad -no_init -no_splash -threads 2 -exit "$stem.tcl" \
    > "$stem.log" 2>&1 && [ -s "$stem.v" ] || give_up "no netlist from $database (log $stem.log)"
  netlists[$position]="$stem.v"
done

# Reports against the netlist, and the cells to model
python3 "$root/scripts/scan_shift_check.py" prepare --level "$level" --chains "$chains" \
  ${lane_chains:+--lane-chains "$lane_chains"} --out "$build/setup.json" \
  --models "$sequential_models" "$sram_model" --liberty-list "$build/liberty_cells.txt" \
  --stubs "$build/stub_cells.v" "${netlists[@]}" || give_up "reports or netlist unreadable"
read -r width cycles < <(python3 -c 'import json, sys
setup = json.load(open(sys.argv[1]))
print(setup["width"], setup["cycles"])' "$build/setup.json")

# Cell models
# Combinational cells come from the typical Liberty of each flavour, sequential cells and the
# SRAM from the models in tests/cases/models.
: > "$build/liberty_cells.v"
if [ -s "$build/liberty_cells.txt" ]; then
  {
    for vt in R L SL; do
      for group in AO INVBUF OA SIMPLE; do
        for lib in "$liberty_dir"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*; do
          echo "read_liberty -ignore_miss_func $lib"
        done
      done
    done
    echo "select $(tr '\n' ' ' < "$build/liberty_cells.txt")"
    echo "select -assert-mod-count $(wc -l < "$build/liberty_cells.txt") %"
    echo "write_verilog -noattr -selected $build/liberty_cells.v"
  } > "$build/liberty_cells.ys"
  yosys -q -l "$build/yosys.log" -s "$build/liberty_cells.ys" >/dev/null 2>&1 \
    || give_up "cell models from Liberty (log $build/yosys.log)"
fi
sources=("$root/tb/scan_shift_tb.sv" "$sequential_models" "$sram_model" "$build/liberty_cells.v"
  "$build/stub_cells.v" "${netlists[@]}")
defines=(-DSCAN_CHAINS="$width" -DSCAN_CYCLES="$cycles" $level_define)

# Compile and shift
simulated=1
if [ "$simulator" = verilator ]; then
  timeout "$time_limit" verilator --binary -j 2 --build-jobs 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift "${defines[@]}" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || simulated=0
  run=("$build/obj/scan_shift")
else
  timeout "$time_limit" iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
    "${defines[@]}" "${sources[@]}" > "$build/compile.log" 2>&1 || simulated=0
  run=(vvp -n "$build/scan_shift.vvp")
fi
compiled=$SECONDS
if [ "$simulated" -eq 1 ]; then
  timeout "$time_limit" "${run[@]}" +trace="$build/trace.txt" > "$build/simulation.log" 2>&1 \
    || simulated=0
fi
if [ "$simulated" -eq 0 ]; then
  echo "FAIL  $simulator did not finish (logs in $build)"
  tail -n 5 "$build/compile.log" "$build/simulation.log" 2>/dev/null
fi
echo "$simulator: $width scan outputs, $cycles cycles, compile $((compiled - start)) s," \
  "simulation $((SECONDS - compiled)) s"

# Streams against the reports
python3 "$root/scripts/scan_shift_check.py" judge --setup "$build/setup.json" \
  --trace "$build/trace.txt"
status=$?
[ "$simulated" -eq 1 ] && [ "$status" -eq 0 ]
