#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/cnu}
phases=${PHASES:-6}
seed=${SEED:-2024}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

passed=0
failed=0
mkdir -p "$build"

if [ ! -f "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" ]; then
    echo "FAIL: no SRAM models under \$PDK_ROOT ($sram)"
    echo "0 passed, 1 failed"
    exit 1
fi

for unit in 0 1 2; do
    work=$build/unit$unit
    rm -rf "$work"
    mkdir -p "$work"

    if ! python3 "$here/gen_vectors.py" --unit "$unit" --phases "$phases" --seed $((seed + unit)) --out "$work"; then
        echo "FAIL unit $unit: vector generation"
        failed=$((failed + 1))
        continue
    fi

    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -I"$root/rtl" -GUNIT="$unit" -GPHASES="$phases" ${SIM_FLAGS:-} \
            --top-module tb_ldpc_cnu --Mdir "$work/obj" -o tb \
            "$here/tb_ldpc_cnu.sv" "$root"/rtl/ldpc_cnu*.v "$root/rtl/ldpc_pp_memory.v" \
            "$root/rtl/ldpc_clock_gate.v" "$root/tests/unit/common/clock_gate_cell.v" \
            "$root/rtl/ldpc_sram_1p_256x64.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "FAIL unit $unit: build"
        failed=$((failed + 1))
        continue
    fi

    "$work/obj/tb" +vectors="$work" > "$work/sim.log" 2>&1
    grep -E '^(ERROR|FIGURES|FAIL)' "$work/sim.log" | head -20
    result=$(grep '^RESULT' "$work/sim.log" | tail -1)
    if [ -z "$result" ]; then
        echo "FAIL unit $unit: simulation ended without a result"
        failed=$((failed + 1))
        continue
    fi
    echo "$result"
    passed=$((passed + $(echo "$result" | awk '{print $5}')))
    failed=$((failed + $(echo "$result" | awk '{print $7}')))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
