#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : LEF abstract against the GDS
# ============================================================================

import sys

import klayout.db as kdb

# sky130 GDS layers: pin shapes and their labels
PIN_LAYERS = {
    "li1":  ((67, 16), (67, 5)),
    "met1": ((68, 16), (68, 5)),
    "met2": ((69, 16), (69, 5)),
    "met3": ((70, 16), (70, 5)),
    "met4": ((71, 16), (71, 5)),
    "met5": ((72, 16), (72, 5)),
}
BOUNDARY = (235, 4)
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL abstract: {message}")


def stop(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def nm(text):
    return round(float(text) * 1000)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"size": None, "origin": (0, 0), "pins": {}}
    pin = None
    layer = None
    block = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        where = f"{path} line {number}"
        if block == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(nm(value) for value in words[1:5])
                macro["pins"][pin]["shapes"].add((layer, box))
            elif keyword == "END":
                block = "pin"
            else:
                stop(f"{where}: cannot read '{raw.strip()}' in a pin's port")
        elif block == "pin":
            if keyword == "PORT":
                block = "port"
            elif keyword == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "END":
                block = "macro"
            elif keyword not in ("DIRECTION", "SHAPE") and not keyword.startswith("ANTENNA"):
                stop(f"{where}: cannot read '{raw.strip()}' in pin {pin}")
        elif block == "obs":
            if keyword == "END":
                block = "macro"
            elif keyword not in ("LAYER", "RECT"):
                stop(f"{where}: cannot read '{raw.strip()}' in the obstructions")
        elif block == "macro":
            if keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": set()}
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif keyword == "END":
                block = None
            elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                stop(f"{where}: cannot read '{raw.strip()}' in the macro")
        elif keyword == "MACRO":
            if words[1] != "acr":
                stop(f"{where}: macro {words[1]}, not acr")
            block = "macro"
    if macro["size"] is None or not macro["pins"]:
        stop(f"{path} holds no macro acr with a size and pins")
    return macro


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path} ({error})")
    top = layout.cell("acr")
    if top is None:
        stop(f"{path} has no cell acr")
    scale = round(layout.dbu * 1000)

    def boxes(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        if index is None:
            return []
        return [shape for shape in top.shapes(index).each()]

    boundary = [shape.box for shape in boxes(BOUNDARY) if shape.is_box()]
    pins = set()
    for layer, (pin_layer, label_layer) in PIN_LAYERS.items():
        labels = [(shape.text.string, shape.text.trans.disp) for shape in boxes(label_layer) if shape.is_text()]
        for shape in boxes(pin_layer):
            if not shape.is_box():
                fail(f"a {layer} pin shape of the GDS is no rectangle: {shape}")
                continue
            box = shape.box
            inside = {name for name, point in labels if box.contains(point)}
            # Only one strap of each supply carries a label, and the DEF
            # reader gives every pin shape its net as property 1.
            if not inside and shape.property(1) is not None:
                inside = {str(shape.property(1))}
            if len(inside) != 1:
                fail(f"{layer} pin shape {box} of the GDS has {len(inside)} names: {sorted(inside)}")
                continue
            corners = (box.left, box.bottom, box.right, box.top)
            pins.add((inside.pop(), layer, tuple(value * scale for value in corners)))
    return boundary, top.bbox(), scale, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    stop("usage: check_abstract.py acr.lef acr.gds")
lef_path, gds_path = sys.argv[1:]
try:
    macro = read_lef(lef_path)
except OSError as error:
    stop(f"cannot read {lef_path} ({error.strerror})")
boundary, extent, scale, gds_pins = read_gds(gds_path)

width, height = macro["size"]
if len(boundary) != 1:
    fail(f"the GDS has {len(boundary)} boundary boxes on {BOUNDARY[0]}/{BOUNDARY[1]}, not one")
else:
    box = boundary[0]
    corners = tuple(value * scale for value in (box.left, box.bottom, box.right, box.top))
    if corners != (macro["origin"][0], macro["origin"][1], width, height):
        fail(f"size {width / 1000} x {height / 1000} um in the LEF, boundary {box} in the GDS")
    if not box.contains(extent.p1) or not box.contains(extent.p2):
        fail(f"GDS shapes reach beyond the boundary: {extent}")

lef_pins = {(name, layer, box) for name, pin in macro["pins"].items() for layer, box in pin["shapes"]}
for name, layer, box in sorted(lef_pins - gds_pins):
    fail(f"{name} on {layer} at {tuple(value / 1000 for value in box)} um is in the LEF and not in the GDS")
for name, layer, box in sorted(gds_pins - lef_pins):
    fail(f"{name} on {layer} at {tuple(value / 1000 for value in box)} um is in the GDS and not in the LEF")

for name, use in SUPPLY_USE.items():
    if name not in macro["pins"] or macro["pins"][name]["use"] != use:
        fail(f"{name} is no USE {use} pin in the LEF")
    elif {layer for layer, _ in macro["pins"][name]["shapes"]} != {"met5"}:
        fail(f"{name} has shapes off met5 in the LEF")
empty = [name for name, pin in macro["pins"].items() if not pin["shapes"]]
if empty:
    fail(f"{len(empty)} LEF pins have no shape, first {empty[0]}")

if failures:
    print(f"FAIL abstract: {len(failures)} differences between {lef_path} and {gds_path}")
    sys.exit(1)
layers = sorted({layer for _, layer, _ in lef_pins})
print(f"PASS abstract: size {width / 1000} x {height / 1000} um and {len(macro['pins'])} pins "
      f"({len(lef_pins)} shapes on {', '.join(layers)}) match the GDS, "
      f"VDD and VSS are met5 supply pins")
