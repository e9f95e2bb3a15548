#!/bin/bash
# Usage: tb/run.sh [-s verilator|icarus] [-b BUILD_DIR] [-r RTL_DIR] [TEST|+PLUSARGS ...]
# A test name runs every entry of the bench's plusargs list in design.json that names it (as +test=TEST or,
# for a run's second test, +then=TEST), or +test=TEST alone if none does. An argument starting with + is the
# whole plusargs of one run. -r builds the bench on another copy of rtl/ (the same file names).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
build=/var/cache/lawsonite/tb
rtl_dir=rtl
while getopts "s:b:r:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) build=$OPTARG ;;
    r) rtl_dir=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$build"

# SOURCES
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(sim/sram/ldpc_sram_models.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
bench=tb/lawsonite_ldpc_tb.sv

# RUNS
mapfile -t listed < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs=()
if [ $# -eq 0 ]; then
  runs=("${listed[@]}")
fi
for argument in "$@"; do
  if [[ $argument == +* ]]; then
    runs+=("$argument")
    continue
  fi
  found=0
  for entry in "${listed[@]}"; do
    read -ra words <<< "$entry"
    for word in "${words[@]}"; do
      if [ "$word" = "+test=$argument" ] || [ "$word" = "+then=$argument" ]; then
        runs+=("$entry")
        found=1
        break
      fi
    done
  done
  [ $found -eq 1 ] || runs+=("+test=$argument")
done

# A run is named after its test (and its second test, test+then), with a count where the test has several runs.
names=()
declare -A seen=()
for entry in "${runs[@]}"; do
  read -ra words <<< "$entry"
  test=${words[0]#+test=}
  for word in "${words[@]}"; do
    [[ $word == +then=* ]] && test=$test+${word#+then=}
  done
  seen[$test]=$(( ${seen[$test]:-0} + 1 ))
  name=$test
  [ "${seen[$test]}" -eq 1 ] || name=$test.${seen[$test]}
  names+=("$name")
done

# BUILD
case $simulator in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
      --timescale 1ns/1ps -I"$rtl_dir" --top-module lawsonite_ldpc_tb --Mdir "$build/verilator" -o bench \
      "${models[@]}" "$bench" "${rtl[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    command=("$build/verilator/bench")
    ;;
  icarus)
    iverilog -g2012 -gno-specify -DFUNCTIONAL -I"$rtl_dir" -s lawsonite_ldpc_tb -o "$build/bench.vvp" \
      "${models[@]}" "$bench" "${rtl[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    command=(vvp -n "$build/bench.vvp")
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# RUN
# Three runs at a time, from the repository root. Icarus needs minutes a run where Verilator needs seconds.
for index in "${!runs[@]}"; do
  name=${names[$index]}
  read -ra plusargs <<< "${runs[$index]}"
  ( start=$(date +%s.%N)
    "${command[@]}" "${plusargs[@]}" +period_ns=6.666 > "$build/$name.log" 2>&1 || true
    printf "%.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)" > "$build/$name.time" ) &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 0.2; done
done
wait

status=0
for name in "${names[@]}"; do
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
  printf "%-27s %-11s %s\n" "$name" "${result:-no result}" "$(cat "$build/$name.time")"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
