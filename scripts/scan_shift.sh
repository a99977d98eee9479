#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-${SCAN_NETLIST:-build/flow/results/sky130hd/acr/base/6_final.v}}"
chain_file="${2:-${SCAN_CHAINS:-build/flow/reports/sky130hd/acr/base/scan_chains.txt}}"
build="${3:-${SCAN_BUILD:-build/scansim}}"
log="$build/scan_shift.log"
pdk_root="${PDK_ROOT:-/opt/pdk}"
cells="$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog"

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -s "$netlist" ]    || fail "no netlist $netlist"
[ -s "$chain_file" ] || fail "no chain file $chain_file"
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
             "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
    [ -s "$model" ] || fail "no cell model $model"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null      || fail "vvp not found"

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# Every line holds chain, scan_in[i], scan_out[o], flops and lockups; each
# chain and each port appears once.
plusargs="$(awk '
    { sub(/#.*/, "") }
    NF == 0 { next }
    NF != 5 || $1 !~ /^[0-7]$/ || $2 !~ /^scan_in\[[0-7]\]$/ || $3 !~ /^scan_out\[[0-7]\]$/ ||
    $4 !~ /^[1-9][0-9]*$/ || $5 !~ /^[0-9]+$/ {
        print "chain file line " FNR " not understood: " $0 > "/dev/stderr"
        bad = 1
        next
    }
    {
        chain = $1
        source = substr($2, 9, 1)
        sink = substr($3, 10, 1)
        if (chain in seen || source in sources || sink in sinks) {
            print "chain file line " FNR " repeats a chain or port: " $0 > "/dev/stderr"
            bad = 1
            next
        }
        seen[chain] = 1
        sources[source] = 1
        sinks[sink] = 1
        printf "+chain%d_in=%d +chain%d_out=%d +chain%d_flops=%d +chain%d_lockups=%d ",
               chain, source, chain, sink, chain, $4, chain, $5
    }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in seen)) {
                print "chain file has no chain " chain > "/dev/stderr"
                bad = 1
            }
        }
        exit bad
    }' "$chain_file")" || fail "chain file $chain_file cannot be used"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

source scripts/netlist_sim.sh
sram_model_copies "$build/scan_models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Icarus, not Verilator. Verilator updates the kit's sequential UDPs with
# blocking assignments, so a flop can take its neighbour's new value on the
# same edge, and two chains of a stitched netlist came out 2 and 7 flops
# short there.
compile_netlist acr_scan_tb "$build/scan_shift.vvp" "$build/scan_build.log" tb/acr_scan_tb.sv

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

start=$SECONDS
# shellcheck disable=SC2086
vvp -n "$build/scan_shift.vvp" $plusargs > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$log"
echo "Shifted in $((SECONDS - start)) s, log $log"
[ "$status" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log" || fail "see $log"
