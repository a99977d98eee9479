# ============================================================================
# netlist_sim.sh : Icarus build of a gate-level netlist, sourced
# ============================================================================

# Icarus cannot bind the SRAM models' memory in the displays that come before
# its declaration, so it reads copies with the declaration moved up. The
# copies print no access.
sram_model_copies() {
    local folder="$1"
    mkdir -p "$folder"
    sram_models=()
    for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
        sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
            -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
            -e 's/^\( *parameter VERBOSE *= *\)1/\10/' \
            "$srams/$macro.v" > "$folder/$macro.v"
        grep -q '^  reg \[DATA_WIDTH-1:0\]    mem' "$folder/$macro.v" || fail "cannot edit $srams/$macro.v"
        sram_models+=("$folder/$macro.v")
    done
}

# Flops and latches switch 1 ns after their clock, so that no flop behind a
# gated or buffered clock takes its neighbour's new value in the same step.
compile_netlist() {
    local top="$1"
    local image="$2"
    local build_log="$3"
    local bench="$4"
    echo "Compiling $netlist with Icarus into $image"
    local start=$SECONDS
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s "$top" -o "$image" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "${sram_models[@]}" "$netlist" "$bench" > "$build_log" 2>&1 \
        || { tail -n 30 "$build_log"; fail "compile failed, see $build_log"; }
    echo "Compiled in $((SECONDS - start)) s"
}
