#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/smilax/bench}
design=${BENCH_DESIGN:-design.json}
mkdir -p "$build"
cd "$root"

sources=$(python3 -c '
import json
design = json.load(open("'"$design"'"))
print(" ".join(design["files"] + design["bench"]["files"]))')
runs=$(python3 -c '
import json
print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
period=$(python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD
verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module smilax_bie_tb -j 0 -Mdir "$build/obj" \
  macros/*.sv $sources > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# RUNS
# Names on the command line pick runs, and SEED picks another random start.
echo "$runs" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ +/,/g')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
    continue
  fi
  start=$(date +%s.%N)
  "$build/obj/Vsmilax_bie_tb" $plusargs +verilator+seed+${SEED:-1} +verilator+rand+reset+2 +period_ns="$period" > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v "^- " "$build/$name.log" | tail -n 1)
  printf '%-14s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict"
done
