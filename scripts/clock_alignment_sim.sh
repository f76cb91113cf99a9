#!/usr/bin/env bash
# Simulates the top from reset with Icarus and checks that every lane's divided clocks rise together.
# Arguments are bench defines, e.g. SHORT_CLEAR_PIPELINE, which must make the check fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/top/clock_alignment
bench=tests/cases/clock_alignment_tb.sv

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "clock_alignment_sim: $tool not found" >&2
    exit 1
  fi
done

# The kit's clock-gate model needs the delayed timing-check nets, which Icarus drives from 13 on.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "clock_alignment_sim: Icarus Verilog 13 or later needed, found '${version:-none}'" >&2
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "clock_alignment_sim: FLOW_HOME is not set" >&2
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

cd "$root"
mkdir -p "$build"

# Sources: the top's file list, the kit's cell models in place and our SRAM model
read -r -a rtl_files <<< "$(python3 flow/scripts/design_files.py . lobsterpot_phy)"
models=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  tests/cases/models/fakeram_256x128.v
)
for file in "${rtl_files[@]}" "${models[@]}" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "clock_alignment_sim: missing $file" >&2
    exit 1
  fi
done

defines=()
for name in "$@"; do
  defines+=("-D$name")
done

# Build
if ! iverilog -g2012 -gsupported-assertions "${defines[@]}" -s clock_alignment_tb -o "$build/sim.vvp" \
    "${models[@]}" "${rtl_files[@]}" "$bench" > "$build/build.log" 2>&1; then
  grep -v 'sorry:' "$build/build.log" | head -20 >&2 || true
  echo "clock_alignment_sim: build failed" >&2
  exit 1
fi

# Run
status=0
timeout 600 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|clk_phy edges)' "$build/run.log" | head -25 || true
if [ $status -ne 0 ]; then
  echo "clock_alignment_sim: simulator exit $status" >&2
  exit 1
fi
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS clock alignment' "$build/run.log"; then
  echo "clock_alignment_sim: FAIL" >&2
  exit 1
fi
echo "clock_alignment_sim: PASS"
