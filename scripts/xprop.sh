#!/usr/bin/env bash
# ============================================================================
# xprop.sh : four-state reset simulation of a netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-${XPROP_NETLIST:-build/flow/results/sky130hd/acr/base/6_final.v}}"
build="${2:-${XPROP_BUILD:-build/scansim}}"
pdk_root="${PDK_ROOT:-/opt/pdk}"
cells="$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog"

fail() {
    echo "XPROP FAIL: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -s "$netlist" ] || fail "no netlist $netlist"
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
             "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
    [ -s "$model" ] || fail "no cell model $model"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null      || fail "vvp not found"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

source scripts/netlist_sim.sh
sram_model_copies "$build/xprop_models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

compile_netlist acr_xprop_tb "$build/xprop.vvp" "$build/xprop_build.log" tb/acr_xprop_tb.sv

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1
status=$?
grep -E '^(FAIL|XPROP|Resets)|: read of' "$build/xprop.log"
echo "Simulated in $((SECONDS - start)) s, log $build/xprop.log"
[ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$build/xprop.log" || fail "see $build/xprop.log"
