#!/bin/bash
# Usage: scripts/eco_bench.sh -d DESIGN_JSON -b BUILD_DIR [TEST ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=
build=
while getopts "d:b:" option; do
  case $option in
    d) design=$OPTARG ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "$design" ] || [ -z "$build" ]; then
  echo "eco_bench.sh needs -d DESIGN_JSON and -b BUILD_DIR"
  exit 2
fi

# SOURCES
# The design file lists the RTL, include folders, bench and tests, all from the repository root.
cd "$root"
field() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "files":
    items = design["files"]
elif field == "inc":
    items = design["inc"]
elif field == "bench":
    items = design["bench"]["files"]
elif field == "top":
    items = [design["bench"]["top"]]
else:
    items = [arg[len("+test="):] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
if not items:
    sys.exit(f"{sys.argv[1]}: no {field}")
print("\n".join(items))
EOF
}
mapfile -t rtl < <(field files)
mapfile -t includes < <(field inc)
mapfile -t bench < <(field bench)
top=$(field top)
if [ $# -gt 0 ]; then
  tests=("$@")
else
  mapfile -t tests < <(field tests)
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -s "$file" ] || { echo "missing source $file"; exit 1; }
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

# BUILD
# The same options as tb/run.sh, so that the two benches differ only in their sources.
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --timescale 1ns/1ps "${includes[@]/#/-I}" --top-module "$top" --Mdir "$build/verilator" -o bench \
  "${bench[@]}" "${rtl[@]}" "${kit[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUN
for test in "${tests[@]}"; do
  ( start=$(date +%s.%N)
    "$build/verilator/bench" +test="$test" +period_ns=6.666 > "$build/$test.log" 2>&1 || true
    printf "%.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)" > "$build/$test.time" ) &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 0.2; done
done
wait

status=0
for test in "${tests[@]}"; do
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1 || true)
  printf "%-13s %-11s %s\n" "$test" "${result:-no result}" "$(cat "$build/$test.time")"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
