#!/bin/bash
# Usage: tb/run.sh [-s verilator|icarus] [-b BUILD_DIR] [TEST ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
build=/var/cache/lawsonite/tb
while getopts "s:b:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
tests=${*:-workload converge backpressure resets power framing bist stall uncorrected}
mkdir -p "$build"

# SOURCES
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
bench=tb/lawsonite_ldpc_tb.sv

# BUILD
case $simulator in
  verilator)
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
      --timescale 1ns/1ps -Irtl --top-module lawsonite_ldpc_tb --Mdir "$build/verilator" -o bench \
      "$bench" "${rtl[@]}" "${kit[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    command=("$build/verilator/bench")
    ;;
  icarus)
    iverilog -g2012 -gno-specify -DFUNCTIONAL -Irtl -s lawsonite_ldpc_tb -o "$build/bench.vvp" \
      "$bench" "${rtl[@]}" "${kit[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    command=(vvp -n "$build/bench.vvp")
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# RUN
# Three tests at a time, from the repository root. Icarus needs minutes a test where Verilator needs seconds.
for test in $tests; do
  ( start=$(date +%s.%N)
    "${command[@]}" +test="$test" +period_ns=6.666 > "$build/$test.log" 2>&1 || true
    printf "%.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)" > "$build/$test.time" ) &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 0.2; done
done
wait

status=0
for test in $tests; do
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1 || true)
  printf "%-13s %-11s %s\n" "$test" "${result:-no result}" "$(cat "$build/$test.time")"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
