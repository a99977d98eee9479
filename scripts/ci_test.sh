#!/usr/bin/env bash
# ============================================================================
# ci_test.sh : the project's test command (make test)
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=""

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
        tail -n 40 "$LOG_DIR/$name.log"
    fi
}

# A signoff run passes when its verdict line is PASS, OPEN or PARTIAL.
signoff_step() {
    local out="$1"
    shift
    signoff run signoff/acr.toml --out "$out" -j "$NUM_CORES" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ----------------------------------------------------------------------------
# Model, vectors, testbench
# ----------------------------------------------------------------------------

run_step model    python3 model/test_model.py
run_step vectors  bash -c "rm -rf $LOG_DIR/cases && python3 model/generate.py --out $LOG_DIR/cases && diff -r $LOG_DIR/cases tests/cases"
run_step function signoff_step "$LOG_DIR/signoff-function" --only lock,design,bench,mutants,coverage

# Two seeds of the reset runs with random synchronizer latency; make
# sync-jitter runs eight
run_step sync_jitter make sync-jitter JITTER="$PWD/$LOG_DIR/jitter" JITTER_SEEDS="1 2"

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

GLOBAL_PLACED="$(make -s placed-odb PLACED=build/flow/results/sky130hd/acr/base/3_3_place_gp.odb)"
run_step place           make place-gp NUM_CORES="$NUM_CORES"
run_step early           signoff_step "$LOG_DIR/signoff-early" --early "$GLOBAL_PLACED"
run_step floorplan_fault make check-floorplan-fault PLACED="$GLOBAL_PLACED"
run_step scan_balance    make scan-balance SCAN_INPUT=build/flow/reports/sky130hd/acr/base/scan_chains.txt
run_step balance_fault   make scan-balance-fault

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
