#!/bin/bash
# Usage: scripts/eco_unit.sh -r RTL_DIR -b BUILD_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=
build=
while getopts "r:b:" option; do
  case $option in
    r) rtl=$OPTARG ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done
if [ -z "$rtl" ] || [ -z "$build" ]; then
  echo "eco_unit.sh needs -r RTL_DIR and -b BUILD_DIR"
  exit 2
fi

# SOURCES
cd "$root"
bench=tests/eco/uncorrected_saturation_tb.sv
for file in "$rtl/ldpc_regfile.v" "$bench"; do
  [ -s "$file" ] || { echo "missing source $file"; exit 1; }
done

# BUILD
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module uncorrected_saturation_tb --Mdir "$build/verilator" -o bench \
  "$bench" "$rtl/ldpc_regfile.v" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf "unit build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUN
start=$(date +%s.%N)
"$build/verilator/bench" > "$build/saturation.log" 2>&1 || true
result=$(grep -E '^BENCH (PASS|FAIL)' "$build/saturation.log" | tail -1 || true)
printf "%-13s %-11s %.1f s\n" saturation "${result:-no result}" "$(echo "$(date +%s.%N) - $start" | bc)"
[ "$result" = "BENCH PASS" ]
