#!/usr/bin/env bash
# Usage: run.sh [build directory]. SIMULATOR=icarus runs the same tests in Icarus Verilog, and RTL_DIR builds them
# on another copy of rtl/.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/core}
simulator=${SIMULATOR:-verilator}
cases=$root/tests/cases
rtl=${RTL_DIR:-$root/rtl}

passed=0
failed=0

fail_all() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail_all "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ] || fail_all "SRAM models not found in $sram"
[ -f "$cases/cases.txt" ] || fail_all "no case list in $cases"
mkdir -p "$build" || fail_all "cannot create $build"

macros="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The clock gates run on a behavioural model of the kit's gate cell
gate_model=$root/tests/unit/common/clock_gate_cell.v

# Builds testbench $1 (top module $2) from $3 and the files after it into $build/$1.
build_bench() {
    local name=$1
    local top=$2
    shift 2
    local work=$build/$name
    rm -rf "$work"
    mkdir -p "$work"
    case "$simulator" in
        verilator)
            verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                --timescale 1ns/1ps -I"$rtl" -y "$rtl" --top-module "$top" --Mdir "$work/obj" -o bench \
                "$@" $macros "$gate_model" > "$work/build.log" 2>&1
            ;;
        icarus)
            mkdir -p "$work/obj"
            iverilog -g2012 -DFUNCTIONAL -I"$rtl" -y "$rtl" -Y .v -s "$top" -o "$work/obj/bench.vvp" \
                "$@" $macros "$gate_model" > "$work/build.log" 2>&1
            ;;
        *)
            echo "unknown simulator $simulator" > "$work/build.log"
            false
            ;;
    esac
}

# Runs bench $1 as test $2 with the remaining plusargs; a run counts only with its PASS line.
run_test() {
    local name=$1
    local test=$2
    shift 2
    local work=$build/$name
    local log=$work/$test.log
    if [ "$simulator" = icarus ]; then
        vvp -n "$work/obj/bench.vvp" "$@" > "$log" 2>&1
    else
        "$work/obj/bench" "$@" > "$log" 2>&1
    fi
    grep -E '^(ERROR|INFO|FIGURE)' "$log" | head -20
    if grep -q "^PASS" "$log" && ! grep -q -E "^(ERROR|FAIL)" "$log"; then
        echo "PASS $test"
        passed=$((passed + 1))
    else
        grep "^FAIL" "$log" || tail -5 "$log"
        echo "FAIL $test"
        failed=$((failed + 1))
    fi
}

# INPUT BUFFER
if build_bench input_buffer tb_input_buffer "$here/tb_input_buffer.sv" "$rtl/ldpc_input_buffer.v"; then
    run_test input_buffer input_buffer
else
    tail -20 "$build/input_buffer/build.log"
    echo "FAIL input_buffer: build"
    failed=$((failed + 1))
fi

# DECODER PARTITION
if build_bench core tb_core "$here/tb_core.sv" "$rtl/ldpc_core.v"; then
    run_test core decode +test=decode +cases="$cases"
    run_test core measure +test=measure +cases="$cases"
    run_test core backpressure +test=backpressure +cases="$cases" +case=conv
    run_test core framing +test=framing +cases="$cases" +case=conv
    run_test core port_enable +test=port_enable +cases="$cases" +case=conv
    run_test core drain +test=drain +cases="$cases" +case=conv
    run_test core flush +test=flush +cases="$cases" +case=low
    run_test core flush_decoding +test=flush_decoding +cases="$cases" +case=low
    run_test core reset_mid +test=reset_mid +cases="$cases" +case=conv
    run_test core bist +test=bist +cases="$cases" +case=conv
    run_test core bist_held +test=bist_held +cases="$cases" +case=conv
    run_test core bist_refused +test=bist_refused +cases="$cases" +case=conv
    run_test core bist_fault +test=bist_fault +cases="$cases" +case=conv
    run_test core length_hold +test=length_hold +cases="$cases" +case=conv
    run_test core discard_wait +test=discard_wait +cases="$cases" +case=conv
    run_test core bist_drain +test=bist_drain +cases="$cases" +case=conv
    run_test core flush_last +test=flush_last +cases="$cases" +case=conv
    run_test core handover_wait +test=handover_wait +cases="$cases" +case=conv
else
    tail -20 "$build/core/build.log"
    echo "FAIL core: build"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
