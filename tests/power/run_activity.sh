#!/usr/bin/env bash
# Usage: run_activity.sh RTL_DIR BENCH BUILD_DIR [PLUSARG ...]. Plusargs go to the measured run ahead of the window.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FAIL $1"
    exit 1
}

[ $# -ge 3 ] || fail "usage: run_activity.sh RTL_DIR BENCH BUILD_DIR [PLUSARG ...]"
rtl=$(cd "$1" 2>/dev/null && pwd) || fail "no RTL directory $1"
bench=$2
build=$3
shift 3
[ -s "$bench" ] || fail "bench not found: $bench"
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$root/tests/cases" ] || fail "no test cases in $root/tests/cases"

# SOURCES
mapfile -t names < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ "${#names[@]}" -gt 0 ] || fail "no source list in $root/design.json"
sources=()
for name in "${names[@]}"; do
    file=$rtl/$(basename "$name")
    [ -s "$file" ] || fail "RTL file missing: $file"
    sources+=("$file")
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tests/unit/common/clock_gate_cell.v")
for file in "${kit[@]}"; do
    [ -s "$file" ] || fail "model missing: $file"
done

# GATES
# The gate checks are built in only when every gated module has its gates, so a design that lost some fails here.
gated=0
for module in ldpc_cnu ldpc_variable_nodes ldpc_output_buffer; do
    grep -q "ldpc_clock_gate" "$rtl/$module.v" && gated=$((gated + 1))
done
case $gated in
    0) defines=() ;;
    3) defines=(+define+GATED) ;;
    *) fail "clock gates in only $gated of the three gated modules" ;;
esac

# BUILD
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" \
    --timescale 1ns/1ps -I"$rtl" --top-module lawsonite_ldpc_tb --Mdir "$build/obj" -o bench \
    "$bench" "${sources[@]}" "$here/activity_probe.sv" "${kit[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build"; }

# FIRST RUN
# The bench reads its cases from the working directory. This run only gives the window.
cd "$root"
"$build/obj/bench" +test=workload +period_ns=6.666 > "$build/window.log" 2>&1
grep -qx "BENCH PASS" "$build/window.log" || { tail -20 "$build/window.log"; fail "workload did not pass in the first run"; }

figure() {
    awk -v key="$1" '$1 == "FIGURE" && $2 == key { print $3 }' "$2" | tail -1
}

start_ns=$(figure workload_start_ns "$build/window.log")
end_ns=$(figure workload_end_ns "$build/window.log")
bench_cycles=$(figure cycles "$build/window.log")
[ -n "$start_ns" ] && [ -n "$end_ns" ] && [ -n "$bench_cycles" ] || fail "workload window not printed by the bench"
echo "workload window $start_ns ns to $end_ns ns, $bench_cycles cycles"

# MEASURED RUN
"$build/obj/bench" +test=workload +period_ns=6.666 "$@" +activity_start_ns="$start_ns" +activity_end_ns="$end_ns" \
    > "$build/activity.log" 2>&1
grep -qx "BENCH PASS" "$build/activity.log" || { tail -20 "$build/activity.log"; fail "workload did not pass in the measured run"; }
[ "$(figure workload_start_ns "$build/activity.log")" = "$start_ns" ] && [ "$(figure workload_end_ns "$build/activity.log")" = "$end_ns" ] \
    || fail "the measured run has another workload window than the first run"

sed -n '/^ACTIVITY BEGIN$/,/^ACTIVITY END$/p' "$build/activity.log" | sed '1d;$d' > "$build/activity.txt"
cat "$build/activity.txt"

# CHECKS
count() {
    awk -v key="$1" '$1 == "ACTIVITY" && $2 == key { print $3 }' "$build/activity.txt" | tail -1
}

cycles=$(count CYCLES)
errors=$(count ERRORS)
[ -n "$cycles" ] && [ -n "$errors" ] || fail "probe report incomplete"
[ "$cycles" -gt 0 ] || fail "empty window"
[ "$cycles" -eq "$bench_cycles" ] || fail "probe counted $cycles cycles, the bench $bench_cycles"
[ "$errors" -eq 0 ] || fail "$errors probe errors"

rows=("frames decoded" "iterations" "check-node phases" "variable-node phases" "cycles an iteration"
      "check-node phase share" "variable-node phase share" "idle share"
      "g_row\[0\] transform" "g_row\[1\] transform" "g_row\[2\] transform"
      "g_row\[0\] output" "g_row\[1\] output" "g_row\[2\] output"
      "u_variable_nodes lanes" "u_variable_nodes u_shuffle" "u_variable_nodes u_syndrome"
      "u_output_buffer decision_q" "u_output_buffer serial_q")
if [ "${#defines[@]}" -gt 0 ]; then
    for unit in 0 1 2; do
        rows+=("g_row\[$unit\]\.u_cnu\.u_sweep_gate" "g_row\[$unit\]\.u_cnu\.u_output_gate" "u_variable_nodes\.g_lane\[$unit\]\.u_lane_gate")
    done
    rows+=("u_variable_nodes\.u_shuffle_gate" "u_variable_nodes\.u_syndrome_gate" "u_output_buffer\.u_decision_gate" "u_output_buffer\.u_serial_gate")
fi
for row in "${rows[@]}"; do
    line=$(grep -E "^  $row" "$build/activity.txt" | head -1)
    [ -n "$line" ] || fail "no row '$row' in the report"
    values=$(echo "$line" | sed -E "s/^  $row//")
    echo "$values" | grep -qE '(^| )[0-9]+(\.[0-9]+)?( |,|$)' || fail "no count in row '$row'"
    echo "$values" | grep -qiE 'nan|inf' && fail "row '$row' has no number: $line"
done

echo "PASS activity, $cycles cycles"
