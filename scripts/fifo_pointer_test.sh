#!/usr/bin/env bash
# Capture FIFO pointer unit test at every legal depth (Icarus Verilog)

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
pointer="$repo/rtl/fifo_pointer.sv"
build="$repo/build/fifo_pointer"
seed=1
depths="6 8 10 12 14 16"

fail() {
  echo "fifo_pointer_test: FAIL ($1)"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --pointer) [ $# -ge 2 ] || fail "--pointer needs a file"; pointer=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "--build needs a folder"; build=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || fail "--seed needs a number"; seed=$2; shift 2 ;;
    *) fail "unknown option $1, use --pointer FILE, --build DIR, --seed N" ;;
  esac
done

case "$seed" in
  ''|*[!0-9]*) fail "seed must be a number" ;;
esac

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done

bench="$repo/tests/cases/fifo_pointer_tb.sv"
[ -f "$pointer" ] || fail "missing $pointer"
[ -f "$bench" ] || fail "missing $bench"
mkdir -p "$build" || fail "cannot create $build"

passed=""
failed=""
first=""

for depth in $depths; do
  log="$build/depth_$depth.log"
  image="$build/depth_$depth.vvp"

  # Compile and run one depth
  if ! iverilog -g2012 -s fifo_pointer_tb -P "fifo_pointer_tb.DEPTH=$depth" \
      -P "fifo_pointer_tb.SEED=$seed" -o "$image" "$pointer" "$bench" > "$log" 2>&1; then
    failed="$failed $depth"
    [ -n "$first" ] || first="depth $depth does not compile, see $log"
    continue
  fi
  timeout 120 vvp -n "$image" >> "$log" 2>&1
  status=$?

  # A depth passes only with a clean exit and its own PASS line
  result=$(grep "^fifo_pointer_tb depth $depth:" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "${result##*; }" = "PASS" ]; then
    passed="$passed $depth"
  else
    failed="$failed $depth"
    if [ -z "$first" ]; then
      if [ -n "$result" ]; then
        first="${result#fifo_pointer_tb }"
      else
        first="depth $depth gave no result (exit $status), see $log"
      fi
    fi
  fi
done

name=${pointer#"$repo"/}
if [ -z "$failed" ]; then
  echo "fifo_pointer_test: PASS depths$passed ($name, seed $seed)"
  exit 0
fi
echo "fifo_pointer_test: FAIL depths$failed of $depths ($name, seed $seed); first: $first"
exit 1
