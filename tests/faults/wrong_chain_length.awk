# ============================================================================
# wrong_chain_length.awk : chain file with one length off by one
# ============================================================================

# Deliberate test input: scripts/scan_shift.sh must fail on the chain given
# by -v chain=N, whose stated length is one flop too long.
$1 == chain {
    $4 = $4 + 1
}

{
    print
}
