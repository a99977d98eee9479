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

# Icarus cannot bind the SRAM models' memory in the displays that come before
# its declaration, so it reads copies with the declaration moved up. The
# copies print no access.
mkdir -p "$build/xprop_models"
sram_models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
        -e 's/^\( *parameter VERBOSE *= *\)1/\10/' \
        "$srams/$macro.v" > "$build/xprop_models/$macro.v"
    grep -q '^  reg \[DATA_WIDTH-1:0\]    mem' "$build/xprop_models/$macro.v" || fail "cannot edit $srams/$macro.v"
    sram_models+=("$build/xprop_models/$macro.v")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Flops and latches switch 1 ns after their clock. With zero delay, a flop
# behind a deeper branch of the clock tree would take its neighbour's new
# value in the same time step.
echo "Compiling $netlist with Icarus into $build/xprop.vvp"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s acr_xprop_tb -o "$build/xprop.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "${sram_models[@]}" "$netlist" tb/acr_xprop_tb.sv > "$build/xprop_build.log" 2>&1 \
    || { tail -n 30 "$build/xprop_build.log"; fail "compile failed, see $build/xprop_build.log"; }
echo "Compiled in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1
status=$?
grep -E '^(FAIL|XPROP|Resets)|: read of' "$build/xprop.log"
echo "Simulated in $((SECONDS - start)) s, log $build/xprop.log"
[ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$build/xprop.log" || fail "see $build/xprop.log"
