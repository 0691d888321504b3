#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$root/build/lanes3_source/rtl
walker=${WALKER_SOURCE:-$source/bie_set_walker.sv}
build=${WALKER_BUILD:-/var/cache/smilax/unit_walker_lanes3}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
  --top-module walker_lanes3_tb -Mdir "$build" -o walker_lanes3_tb \
  "$source/bie_pkg.sv" \
  "$walker" \
  "$source/bie_sram_256x64.sv" \
  "$root/macros/fakeram_256x64.sv" \
  "$root/tb/unit/walker_lanes3_tb.sv"

"$build/walker_lanes3_tb" "+verilator+seed+${WALKER_SEED:-1}"
