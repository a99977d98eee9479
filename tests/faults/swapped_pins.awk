# ============================================================================
# swapped_pins.awk : south-edge pin table with two pins swapped
# ============================================================================

# Deliberate test input: scripts/check_pin_order.py must fail on the table
# in which -v first=NAME and -v second=NAME have traded places.
$1 == first {
    $0 = second substr($0, length(first) + 1)
    print
    next
}

$1 == second {
    $0 = first substr($0, length(second) + 1)
    print
    next
}

{
    print
}
