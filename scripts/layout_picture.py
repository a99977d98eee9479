# ============================================================================
# layout_picture.py : PNG of the layout with its cells coloured by unit
# ============================================================================

# Reads the shapes that scripts/layout_units.tcl wrote (variable "shapes") and
# writes the picture (variable "png"). Each unit has its own colour, the
# lanes' units share theirs, since the lanes stand apart along the band. The
# SRAMs are outlined, and the met4 and met5 straps of the power grid are
# drawn as thin light lines under the cells, so that the placement stays
# readable.
# Routed wires are left out.

import shlex
import pya

UNITS = [
    ("u_delay", "delay buffers", 0x1f77b4),
    ("u_farrow", "Farrow interpolators", 0xff7f0e),
    ("u_weight", "weights", 0x2ca02c),
    ("u_correlator", "correlators", 0xd62728),
    ("u_model", "delay models", 0x9467bd),
    ("u_shadow", "shadow registers", 0x8c564b),
    ("u_ingress", "ingress", 0xe377c2),
    ("u_combine", "combiner", 0x17becf),
    ("u_accumulator", "accumulator", 0xbcbd22),
    ("u_solver", "weight solver", 0x7f7f7f),
    ("u_carrier_loop", "carrier loop", 0x393b79),
    ("u_egress", "egress", 0xff9896),
    ("u_regs", "register file", 0x000000),
    ("clock tree", "clock tree", 0xffd700),
    ("other", "resets, port and repair buffers", 0x98df8a),
]
INDEX = {key: number for number, (key, _, _) in enumerate(UNITS)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("acr")
unit_layers = [layout.layer(number + 1, 0) for number in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
strap_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return pya.DBox(x0, y0, x1, y1)


die = None
counts = [0] * len(UNITS)
with open(shapes) as table:
    for number, line in enumerate(table, 1):
        fields = shlex.split(line.replace("{", '"').replace("}", '"'))
        if not fields:
            continue
        kind = fields[0]
        if kind == "die" and len(fields) == 5:
            die = box(fields[1:])
            top.shapes(die_layer).insert(die)
        elif kind == "macro" and len(fields) == 6:
            top.shapes(macro_layer).insert(box(fields[2:]))
        elif kind == "strap" and len(fields) == 6:
            top.shapes(strap_layer).insert(box(fields[2:]))
        elif kind == "cell" and len(fields) == 6:
            unit = fields[1]
            slot = INDEX.get(unit, INDEX["other"])
            top.shapes(unit_layers[slot]).insert(box(fields[2:]))
            counts[slot] += 1
        else:
            raise RuntimeError(f"layout_picture: cannot read line {number} of {shapes}: {line.strip()}")
if die is None or sum(counts) == 0:
    raise RuntimeError(f"layout_picture: {shapes} holds no outline or no cell")

# Legend to the east of the outline
generator = pya.TextGenerator.default_generator()
size = die.height() / 30.0
x = die.right + size
for number, (key, label, _) in enumerate(UNITS):
    y = die.top - (number + 1) * 1.6 * size
    top.shapes(unit_layers[number]).insert(pya.DBox(x, y, x + size, y + size))
    text = generator.text(f"{label} ({counts[number]:,})", layout.dbu, size / generator.dheight() * 0.8)
    top.shapes(text_layer).insert(text.moved(int((x + 1.4 * size) / layout.dbu), int((y + 0.1 * size) / layout.dbu)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(layer, colour, frame, dither, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Layers listed first are drawn on top.
show(strap_layer, 0xd0d0d0, 0xd0d0d0, 1)
show(text_layer, 0x000000, 0x000000, 0)
show(macro_layer, 0xf0f0f0, 0x505050, 0, 2)
for number, (_, _, colour) in enumerate(UNITS):
    show(unit_layers[number], colour, colour, 0)
show(die_layer, 0xffffff, 0x000000, 1, 2)
view.zoom_box(pya.DBox(die.left - size, die.bottom - size, die.right + 30 * size, die.top + size))
view.save_image(png, 2400, 1000)
print(f"layout_picture: {sum(counts):,} cells in {len(UNITS)} groups drawn to {png}")
