# ============================================================================
# moved_pin.awk : LEF abstract with one pin moved east
# ============================================================================

# Deliberate test input: scripts/check_abstract.py must fail on the pin given
# by -v pin=NAME, whose shapes are moved by -v shift=UM.
$1 == "PIN" {
    current = $2
}

$1 == "END" && $2 == current {
    current = ""
}

current == pin && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 + shift)
    $4 = sprintf("%.3f", $4 + shift)
}

{
    print
}
