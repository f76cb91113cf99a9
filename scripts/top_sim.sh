#!/usr/bin/env bash
# Icarus simulation of the top from reset for one of the own checks
# Usage: top_sim.sh four_state|clock_alignment [DEFINE...]; a define must make the check fail.
set -euo pipefail

check=${1:-}
shift || true
case "$check" in
  four_state)
    report='^(PASS|FAIL|STATUS|unmapped|dfi_init_complete|[0-9]+ samples)'
    pass_line='^PASS four-state reset'
    ;;
  clock_alignment)
    report='^(PASS|FAIL|clk_phy edges)'
    pass_line='^PASS clock alignment'
    ;;
  *)
    echo "top_sim: unknown check '$check'" >&2
    exit 1
    ;;
esac
name=${check}_sim
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/top/$check
bench=tests/cases/${check}_tb.sv

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: $tool not found" >&2
    exit 1
  fi
done

# The kit's clock-gate model needs the delayed timing-check nets, which Icarus drives from 13 on.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "$name: Icarus Verilog 13 or later needed, found '${version:-none}'" >&2
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "$name: FLOW_HOME is not set" >&2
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
    echo "$name: missing $file" >&2
    exit 1
  fi
done

defines=()
for define in "$@"; do
  defines+=("-D$define")
done

# Build
if ! iverilog -g2012 -gsupported-assertions "${defines[@]}" -s "${check}_tb" -o "$build/sim.vvp" \
    "${models[@]}" "${rtl_files[@]}" "$bench" > "$build/build.log" 2>&1; then
  grep -v 'sorry:' "$build/build.log" | head -20 >&2 || true
  echo "$name: build failed" >&2
  exit 1
fi

# Run
status=0
timeout 600 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1 || status=$?
grep -E "$report" "$build/run.log" | head -25 || true
if [ $status -ne 0 ]; then
  echo "$name: simulator exit $status" >&2
  exit 1
fi
if grep -q '^FAIL' "$build/run.log" || ! grep -qE "$pass_line" "$build/run.log"; then
  echo "$name: FAIL" >&2
  exit 1
fi
echo "$name: PASS"
