#!/usr/bin/env bash
# Usage: stage.sh STAMP PRODUCT INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs' contents and the command line, and
# PRODUCT exists. A stamp is written only after the command succeeds.
set -euo pipefail

stamp=$1
product=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Two makes that reach the same stage run it once: the second waits here, then finds it done
mkdir -p "$(dirname "$stamp")"
exec 9>"$stamp.lock"
flock 9

key=$(
  for input in "${inputs[@]}"; do
    if [ -f "$input" ]; then
      printf '%s %s\n' "$input" "$(sha256sum < "$input")"
    else
      printf '%s missing\n' "$input"
    fi
  done
  # Makes with different thread counts share a stage. A result repeats exactly only at the
  # thread count it was made with, so each record in runs/ names its count.
  printf '%s\n' "$*" | sed 's/NUM_CORES=[0-9]*//'
)
key=$(printf '%s' "$key" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$product" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$(basename "$stamp"): inputs unchanged, skipped"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$key" > "$stamp"
echo "$(basename "$stamp"): done in $(( $(date +%s) - start )) s"
