#!/usr/bin/env bash
# Usage: saturation.sh [build directory] [register file]. The register file defaults to rtl/ldpc_regfile.v.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/saturation}
regfile=${2:-$root/rtl/ldpc_regfile.v}
bench=$here/uncorrected_saturation_tb.sv
log=$build/saturation.log

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -s "$regfile" ] || fail "register file not found: $regfile"
[ -s "$bench" ] || fail "bench not found: $bench"
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# BUILD
# The bench deposits the counter near its top, so it needs the register file alone.
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module uncorrected_saturation_tb --Mdir "$build/obj" -o bench \
    "$bench" "$regfile" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build"; }

# RUN
"$build/obj/bench" > "$log" 2>&1
grep -E '^ERROR' "$log" | head -10
result=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
[ -n "$result" ] || { tail -5 "$log"; fail "no result line in $log"; }
echo "$result"
if [ "$result" = "BENCH PASS" ]; then
    echo "1 passed, 0 failed"
    exit 0
fi
echo "0 passed, 1 failed"
exit 1
