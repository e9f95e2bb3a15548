#!/usr/bin/env bash
# Usage: run.sh [build directory]. SEED may be set in the environment.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/vn}
seed=${SEED:-1}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl

passed=0
failed=0
rm -rf "$build"
mkdir -p "$build"

# The clock gates run on a behavioural model of the kit's gate cell
gate_sources=("$rtl/ldpc_clock_gate.v" "$root/tests/unit/common/clock_gate_cell.v")

vn_sources=("$rtl/ldpc_variable_nodes.v" "$rtl"/ldpc_vn_*.v "$rtl/ldpc_shuffle.v"
            "$rtl/ldpc_channel_reader.v" "$rtl/ldpc_syndrome.v" "${gate_sources[@]}")

# Adds the counts of a simulation's RESULT line, or one failure without it.
collect() {
    local name=$1
    local log=$2
    local result
    grep -E '^(ERROR|FAIL|FIGURES)' "$log" | head -20
    result=$(grep '^RESULT' "$log" | tail -1)
    if [ -z "$result" ]; then
        echo "FAIL $name: simulation ended without a result"
        failed=$((failed + 1))
        return
    fi
    echo "$result ($name)"
    passed=$((passed + $(echo "$result" | awk '{print $3}')))
    failed=$((failed + $(echo "$result" | awk '{print $5}')))
}

build_verilator() {
    local name=$1
    local top=$2
    shift 2
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            -I"$rtl" --top-module "$top" --Mdir "$build/$name" -o tb "$@" \
            > "$build/$name.build.log" 2>&1; then
        tail -20 "$build/$name.build.log"
        echo "FAIL $name: build"
        failed=$((failed + 1))
        return 1
    fi
}

# VECTORS
if ! cases=$(python3 "$here/gen_vectors.py" --seed "$seed" --out "$build/vectors"); then
    echo "FAIL vector generation"
    echo "0 passed, 1 failed"
    exit 1
fi

# VARIABLE NODES
if build_verilator variable_nodes tb_variable_nodes "$here/tb_variable_nodes.sv" "${vn_sources[@]}"; then
    "$build/variable_nodes/tb" +vectors="$build/vectors" +cases="$cases" > "$build/variable_nodes.log" 2>&1
    collect variable_nodes "$build/variable_nodes.log"
fi

# VARIABLE NODES, FOUR STATES
if iverilog -g2012 -I"$rtl" -s tb_variable_nodes -o "$build/variable_nodes_4state.vvp" \
        "$here/tb_variable_nodes.sv" "${vn_sources[@]}" > "$build/variable_nodes_4state.build.log" 2>&1; then
    vvp -n "$build/variable_nodes_4state.vvp" +vectors="$build/vectors" +cases="$cases" \
        > "$build/variable_nodes_4state.log" 2>&1
    collect variable_nodes_4state "$build/variable_nodes_4state.log"
else
    tail -20 "$build/variable_nodes_4state.build.log"
    echo "FAIL variable_nodes_4state: build"
    failed=$((failed + 1))
fi

# OUTPUT BUFFER
if build_verilator output_buffer tb_output_buffer "$here/tb_output_buffer.sv" "$rtl/ldpc_output_buffer.v" \
        "${gate_sources[@]}"; then
    "$build/output_buffer/tb" > "$build/output_buffer.log" 2>&1
    collect output_buffer "$build/output_buffer.log"
fi

# EDGE BANK
if build_verilator edge_bank tb_edge_bank "$here/tb_edge_bank.sv" "$rtl/ldpc_edge_bank.v" \
        "$rtl/ldpc_sram_2p_256x32.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; then
    "$build/edge_bank/tb" > "$build/edge_bank.log" 2>&1
    collect edge_bank "$build/edge_bank.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
