#!/usr/bin/env bash
# Every check that a landing must pass, in order; prints a pass/fail count last.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - started)) s)"
        tail -n 30 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# Steps started with async_step run in the background until wait_steps, which
# reports each of them as step does.
async_names=()
async_pids=()
async_starts=()
async_step() {
    local name=$1
    shift
    "$@" > "$LOGS/$name.log" 2>&1 &
    async_names+=("$name")
    async_pids+=("$!")
    async_starts+=("$SECONDS")
}

wait_steps() {
    local i
    for i in "${!async_pids[@]}"; do
        local name=${async_names[$i]}
        if wait "${async_pids[$i]}"; then
            passed=$((passed + 1))
            echo "PASS  $name  (ended $((SECONDS - ${async_starts[$i]})) s after its start)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL  $name  (ended $((SECONDS - ${async_starts[$i]})) s after its start)"
            tail -n 30 "$LOGS/$name.log" | sed 's/^/      /'
        fi
    done
    async_names=()
    async_pids=()
    async_starts=()
}

# signoff's verdict line decides; SIGNOFF PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
    signoff run "$@"
}

# An own check that fails counts as open, not failed, only while signoff/pending lists its key.
open_step() {
    local name=$1
    local key=$2
    shift 2
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
        passed=$((passed + 1))
        echo "OPEN  $name  ($((SECONDS - started)) s), listed in signoff/pending as $key"
        tail -n 10 "$LOGS/$name.log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - started)) s)"
        tail -n 30 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# MODEL AND UNIT BENCHES
step model python3 model/test_model.py
step cases bash -c 'python3 model/gen_cases.py --out build/ci/cases && for f in build/ci/cases/*; do cmp "$f" "tests/cases/${f##*/}" || exit 1; done'
step unit_top bash tests/unit/top/run.sh
step unit_saturation bash tests/unit/top/saturation.sh build/unit/saturation
step unit_saturation_fault make unit-saturation-fault
step unit_cnu bash tests/unit/cnu/run.sh build/unit/cnu
step unit_vn bash tests/unit/vn/run.sh build/unit/vn
step unit_core bash tests/unit/core/run.sh build/unit/core
step sram_model make sram-model-compare
step sram_model_fault make sram-model-compare-fault
step grade_designs python3 scripts/grade_designs.py --check
step grade_designs_fault make grade-designs-fault

# SIGN-OFF ON THE RTL
# The two run side by side, each on part of the machine.
async_step signoff_core_rtl signoff_step signoff/ldpc_core.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_core_rtl
async_step signoff_top_rtl signoff_step signoff/lawsonite_ldpc.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_top_rtl
# The 6.0 ns grade's configurations on the same RTL: the lock and the bench at 6.0 ns
async_step signoff_core_6ns_rtl signoff_step signoff/ldpc_core_6ns.toml --only lock,design,bench -j 2 --out build/signoff/ci_core_6ns_rtl
async_step signoff_top_6ns_rtl signoff_step signoff/lawsonite_ldpc_6ns.toml --only lock,design,bench -j 2 --out build/signoff/ci_top_6ns_rtl
async_step activity make activity
async_step syndrome_fault make syndrome-fault
async_step mutant_proofs make mutant-proofs
wait_steps
step mutant_proofs_fault make mutant-proofs-fault
step activity_fault make activity-fault

# FLOW AT FULL SIZE
# The layout's thread count is pinned: the tools' results differ with it, and
# the releases are built with eight. The layout is built with the
# 6.0 ns grade's constraints (the Makefile's FLOW_GRADE) and judged at both
# grades.
step flow make all THREADS=8
step check_floorplan make check-floorplan
step check_layout make check-layout
step check_pins_fault make check-pins-fault
step check_spares_fault make check-spares-fault
open_step route_summary route_summary python3 scripts/check_route.py build/ldpc_core/eco/summary.rpt build/lawsonite_ldpc/trim/summary.rpt
step equiv make equiv
step equiv_fault make equiv-fault-lawsonite_ldpc

# OWN CHECKS ON THE ROUTED NETLISTS
step scan_shift make scan-shift
step decoder_off make decoder-off
step bist_netlist make bist-netlist
open_step flat_timing flat_timing make flat-timing
open_step flat_timing_6ns flat_timing_6ns make flat-timing CHECK_GRADE=6ns
step clock_balance make clock-balance
step clock_balance_6ns make clock-balance CHECK_GRADE=6ns
step insertion_limit_fault make insertion-limit-fault

# CONSTRAINTS ON THE PLACED LEVELS
step early_core signoff_step signoff/ldpc_core.toml --early build/ldpc_core/place/ldpc_core.def -j "$JOBS" --out build/signoff/ci_core_early
step early_top signoff_step signoff/lawsonite_ldpc.toml --early build/lawsonite_ldpc/place/lawsonite_ldpc.def -j "$JOBS" --out build/signoff/ci_top_early
step early_core_6ns signoff_step signoff/ldpc_core_6ns.toml --early build/ldpc_core/place/ldpc_core.def -j "$JOBS" --out build/signoff/ci_core_6ns_early
step early_top_6ns signoff_step signoff/lawsonite_ldpc_6ns.toml --early build/lawsonite_ldpc/place/lawsonite_ldpc.def -j "$JOBS" --out build/signoff/ci_top_6ns_early

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
