#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py : south-edge pins in the sample fabric's order
# ============================================================================

import sys


def fail(message):
    print(f"FAIL pin order: {message}")
    sys.exit(1)


def bits(name, msb, lsb):
    return [f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1)]


# Fabric order, west to east
expected = []
for slot in range(8):
    low = 16 * slot
    expected += bits("s_axis_smp_tdata", low + 7, low)
    expected += bits("s_axis_smp_tdata", low + 15, low + 8)
expected.append("s_axis_smp_tvalid")
expected += bits("m_axis_cmb_tdata", 15, 0)
expected += bits("m_axis_cmb_tdata", 31, 16)
expected.append("m_axis_cmb_tvalid")

# Pin table
if len(sys.argv) != 2:
    fail("usage: check_pin_order.py acr_pins.txt")
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"cannot read {sys.argv[1]} ({error.strerror})")

pins = []
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    try:
        name, x, layer = fields[0], float(fields[1]), fields[2]
        if len(fields) != 3:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"line {number} is not 'name x layer': {line!r}")
    pins.append((x, name, layer))

# Order, layer and positions
names = [name for _, name, _ in pins]
if sorted(pins) != pins:
    fail("the table is not sorted west to east")
for position, (name, wanted) in enumerate(zip(names, expected)):
    if name != wanted:
        fail(f"position {position} holds {name}, the fabric's order has {wanted} there")
if len(names) != len(expected):
    fail(f"{len(names)} south-edge pins, the fabric's order has {len(expected)}")
off_layer = [name for _, name, layer in pins if layer != "met2"]
if off_layer:
    fail(f"{len(off_layer)} pins are not on met2, first {off_layer[0]}")
repeated = [name for (x, name, _), (next_x, _, _) in zip(pins, pins[1:]) if x == next_x]
if repeated:
    fail(f"{repeated[0]} shares its position with the next pin")

print(f"PASS pin order: {len(names)} south-edge pins on met2 in the fabric's order, "
      f"{names[0]} at x {pins[0][0]:.3f} um to {names[-1]} at x {pins[-1][0]:.3f} um")
