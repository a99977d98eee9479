# ============================================================================
# swapped_power_bits.awk : netlist with two power bits of a lane swapped
# ============================================================================

# Deliberate test input: scripts/power_cone.tcl must fail when the D pins of
# two b_power flops trade nets. Run with the netlist given twice.

BEGIN {
    if (lane == "") lane = 2
    if (first == "") first = 4
    if (second == "") second = 5
    flop[first]  = "u_lane[" lane "].u_correlator/b_power[" first "]$_DFF_P_ "
    flop[second] = "u_lane[" lane "].u_correlator/b_power[" second "]$_DFF_P_ "
}

function d_pin(line) {
    return match(line, /\.D\([^)]*\)/) ? substr(line, RSTART, RLENGTH) : ""
}

# Nets on the first pass
FNR == NR {
    for (bit in flop) {
        if (index($0, flop[bit])) net[bit] = d_pin($0)
    }
    next
}

FNR == 1 && (net[first] == "" || net[second] == "") {
    print "no D pin on b_power[" first "] and b_power[" second "] of lane " lane > "/dev/stderr"
    exit 1
}

# Swap on the second pass
{
    if (index($0, flop[first]))  sub(/\.D\([^)]*\)/, net[second])
    if (index($0, flop[second])) sub(/\.D\([^)]*\)/, net[first])
    print
}
