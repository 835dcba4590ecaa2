import os

import klayout.db as db
import klayout.lay as lay

cells_file = os.environ["UNIT_CELLS"]
output = os.environ["UNIT_IMAGE"]
title = os.environ.get("UNIT_TITLE", "")
width = int(os.environ.get("UNIT_IMAGE_WIDTH", "1200"))

# unit, legend text, colour
KEYS = [
    ("queue", "command queue", 0x1f77b4),
    ("axi", "AXI port, registers", 0x17becf),
    ("sequencer", "sequencer, timebase", 0x9467bd),
    ("table", "descriptor table", 0xe377c2),
    ("shapes", "shape store, read buses", 0x8c564b),
    ("engine0", "engine 0", 0xd62728),
    ("engine1", "engine 1", 0xff9896),
    ("interp0", "interpolator 0", 0x2ca02c),
    ("interp1", "interpolator 1", 0x98df8a),
    ("coefficients", "coefficient store", 0xbcbd22),
    ("gain0", "gain 0", 0xff7f0e),
    ("gain1", "gain 1", 0xffbb78),
    ("mixer", "mixer", 0x000000),
    ("enables", "clock enables, core reset", 0xf0e442),
    ("clock", "clock tree", 0x404040),
    ("scan", "scan enable tree", 0x7f7f7f),
    ("ports", "port buffers, scan_out gates", 0x0000ff),
    ("spare", "spare cells", 0xff00ff),
    ("shared", "shared", 0xc7c7c7),
    ("tap", "taps", 0xe8e8e8),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(KEYS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
legend_layer = layout.layer(102, 0)

boxes = {}
with open(cells_file) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        name, *values = line.split()
        boxes.setdefault(name, []).append(db.DBox(*map(float, values)))

unknown = set(boxes) - set(layers) - {"macro", "die"}
if unknown or "die" not in boxes:
    raise SystemExit("unit image: unknown classes %s or no die in %s" % (sorted(unknown), cells_file))

# the taps first, so that they lie under the logic
for key, _, _ in reversed(KEYS):
    for box in boxes.get(key, []):
        top.shapes(layers[key]).insert(box)
for box in boxes.get("macro", []):
    top.shapes(macro_layer).insert(box)
die = boxes["die"][0]
top.shapes(outline_layer).insert(die)

# legend east of the die
row = die.height() / (len(KEYS) + 1)
x = die.right + 4.0
for index, (key, text, _) in enumerate(KEYS):
    y = die.top - (index + 1) * row
    top.shapes(layers[key]).insert(db.DBox(x, y, x + 0.7 * row, y + 0.7 * row))
    top.shapes(legend_layer).insert(db.DText(text, db.DTrans(db.DVector(x + 1.2 * row, y + 0.35 * row))))
if title:
    top.shapes(legend_layer).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + 4.0))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "%.1f" % (0.5 * row))
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"


def show(layer, colour, fill, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for number, (key, _, colour) in enumerate(KEYS):
    show(number + 1, colour, True)
show(100, 0x000000, False, 2)
show(101, 0x000000, False, 1)
show(102, 0x000000, False)

view.max_hier()
view.zoom_box(db.DBox(die.left - 2, die.bottom - 2, die.right + 78, die.top + 9))
height = int(width * (die.height() + 11) / (die.width() + 80))
view.save_image(output, width, height)
if not os.path.exists(output):
    raise SystemExit("unit image: %s was not written" % output)
