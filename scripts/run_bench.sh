#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs one run, several, or all of them
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=0.9375
all_runs=(workload phases ecc coding wrdelay training tracking reset_core reset_clk reset_apb strobe registers)

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
fi

for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_bench: $tool not found" >&2
    exit 1
  fi
done

cd "$root"
mkdir -p "$build/models"

# RTL sources as the design file lists them
design=${DESIGN_JSON:-designs/lobsterpot_phy.json}
if [ ! -f "$design" ]; then
  echo "run_bench: missing $design" >&2
  exit 1
fi
file_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "run_bench: cannot read the file list of $design" >&2
  exit 1
}
mapfile -t rtl_files <<< "$file_list"
for file in "${rtl_files[@]}" tb/lp_model.sv tb/lobsterpot_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing $file" >&2
    exit 1
  fi
done

# Kit cells and the SRAM need models for a direct run; the SRAM model must replace words on write
cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
cat > "$build/models/INVx1_ASAP7_75t_R.v" <<'EOF'
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
EOF
cat > "$build/models/AO22x2_ASAP7_75t_R.v" <<'EOF'
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF
cat > "$build/models/fakeram_256x128.v" <<'EOF'
module fakeram_256x128 (output reg [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
  reg [127:0] mem [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
EOF

models=()
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x2_ASAP7_75t_R fakeram_256x128; do
  if [ -f "tests/cases/models/$cell.v" ]; then
    models+=("tests/cases/models/$cell.v")
  else
    models+=("$build/models/$cell.v")
  fi
done

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module lobsterpot_tb -Mdir "$build/obj" -o lobsterpot_tb \
  "${models[@]}" "${rtl_files[@]}" tb/lp_model.sv tb/lobsterpot_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "run_bench: build failed" >&2; exit 1; }

# Runs
failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  status=0
  timeout 300 "$build/obj/lobsterpot_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL  $run (${seconds} s, exit $status)"
    { grep -E 'ERROR|BENCH FAIL' "$log" || true; } | head -5
    failed=1
  else
    echo "PASS  $run (${seconds} s)"
  fi
  grep '^FIGURE' "$log" || true
done
exit $failed
