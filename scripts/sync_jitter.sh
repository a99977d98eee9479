#!/usr/bin/env bash
# ============================================================================
# sync_jitter.sh : bench runs with random synchronizer latency
# ============================================================================
# Usage: sync_jitter.sh OUT_DIR RTL_DIR "RUNS" "SEEDS" JOBS
set -uo pipefail
cd "$(dirname "$0")/.."

out="$1"
rtl="$2"
runs="$3"
seeds="$4"
jobs="$5"
kit="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref"

fail() {
    echo "FAIL sync jitter: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The design's own file list, with the two synchronizers taken from the
# simulation models
rm -rf "$out"
mkdir -p "$out/runs"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    case "$(basename "$file")" in
        acr_sync.sv|acr_reset_sync.sv) sources+=("tb/jitter/$(basename "$file")") ;;
        *) sources+=("$rtl/$(basename "$file")") ;;
    esac
done
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done
models=("$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
        "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
        "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

echo "Building the bench with random synchronizer latency in $out"
verilator --binary --timing -Wno-fatal -j "$jobs" --top-module acr_tb -Mdir "$out/obj" -o acr_tb \
    -DFUNCTIONAL -DUNIT_DELAY= tb/acr_tb.sv "${sources[@]}" "${models[@]}" > "$out/build.log" 2>&1 \
    || fail "build failed, see $out/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last bench line is BENCH PASS and no line reports a
# failure. Verilator's own report lines start with "- ".
run_one() {
    local test="$1"
    local seed="$2"
    local log="$out/runs/$test-seed$seed.log"
    timeout 300 "$out/obj/acr_tb" "+test=$test" "+period_ns=13.333" "+verilator+seed+$seed" +sync_jitter > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v -e '^- ' -e '^ *[0-9]* \(Writing\|Reading\) ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo "PASS $test seed $seed"
    else
        echo "FAIL $test seed $seed (exit $status): $(grep -v -e '^- ' -e '^ *[0-9]* \(Writing\|Reading\) ' "$log" | grep -m 1 -e ': run ' -e 'watchdog' -e '%Error' || echo "$last")"
    fi
}
export -f run_one
export out

for test in $runs; do
    for seed in $seeds; do
        echo "$test $seed"
    done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"' | sort > "$out/summary.txt"

cat "$out/summary.txt"
total=$(wc -l < "$out/summary.txt")
passed=$(grep -c '^PASS' "$out/summary.txt")
[ "$total" -gt 0 ] || fail "no run was made"
echo "sync jitter: $passed of $total runs pass"
[ "$passed" -eq "$total" ]
