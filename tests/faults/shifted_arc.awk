# ============================================================================
# shifted_arc.awk : timing model with one constraint arc shifted
# ============================================================================

# Deliberate test input: scripts/check_liberty.tcl must fail on the arc of
# type -v type=NAME at -v pin=NAME, whose values are moved by -v shift=NS.
index($0, "pin(\"" pin "\")") {
    current = 1
}

/^    pin\(/ && !index($0, "pin(\"" pin "\")") {
    current = 0
}

current && /timing_type/ {
    shifted = index($0, ": " type ";") > 0
}

current && shifted && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
        text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + shift)
    }
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
}

{
    print
}
