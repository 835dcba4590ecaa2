import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["SPARES_DEF"]
new_file = os.environ["SPARES_NEW"]
output = os.environ["SPARES_IMAGE"]
lefs = (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split()
width = int(os.environ.get("SPARES_IMAGE_WIDTH", "1400"))

# kind, legend text, colour
KINDS = [
    ("inv", "INVx2", 0x1f77b4),
    ("nand2", "NAND2x1", 0x2ca02c),
    ("nor2", "NOR2x1", 0x98df8a),
    ("xor2", "XOR2x1", 0x9467bd),
    ("mux2", "AO22x1 (mux)", 0xe377c2),
    ("aoi22", "AOI22x1", 0x8c564b),
    ("oai22", "OAI22x1", 0xbcbd22),
    ("tiehi", "TIEHIx1", 0xff7f0e),
    ("tielo", "TIELOx1", 0xffbb78),
    ("flop", "SDFHx1", 0xd62728),
    ("new", "new cells of the patch", 0x0000ff),
    ("cluster", "spare cluster", 0x000000),
    ("cell", "cells of release 1.0", 0xd9d9d9),
]
SPARE = re.compile(r"^spare_([a-z]+[0-9]+)_([a-z0-9]+)_[0-9]+$")

sizes = {}
for lef in lefs:
    with open(lef) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

with open(def_file) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    raise SystemExit("spares image: no COMPONENTS in %s" % def_file)

with open(new_file) as handle:
    new_cells = {line.strip() for line in handle if line.strip() and not line.startswith("spare_")}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(KINDS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

clusters = {}
found_new = set()
for statement in section.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     statement, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        raise SystemExit("spares image: no LEF size for %s" % master)
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + cell_width, int(y) / scale + cell_height)
    spare = SPARE.match(name)
    if master.startswith(("fakeram", "fakeregfile")):
        top.shapes(macro_layer).insert(box)
    elif spare:
        cluster, kind = spare.groups()
        top.shapes(layers[kind]).insert(box)
        clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
    elif name in new_cells:
        found_new.add(name)
        top.shapes(layers["new"]).insert(box)
        top.shapes(layers["new"]).insert(box.enlarged(1.5, 1.5))
    elif not master.startswith(("FILLER", "TAPCELL")):
        top.shapes(layers["cell"]).insert(box)

if not clusters:
    raise SystemExit("spares image: no spare cell in %s" % def_file)
missing = new_cells - found_new
if missing:
    raise SystemExit("spares image: %d new cells not placed in the DEF, %s" % (len(missing), sorted(missing)[:5]))

outline = db.DBox(*die)
top.shapes(outline_layer).insert(outline)
for name, box in clusters.items():
    top.shapes(layers["cluster"]).insert(box.enlarged(1.0, 1.0))
    top.shapes(text_layer).insert(db.DText(name, db.DTrans(db.DVector(box.left, box.top + 1.5))))

# legend east of the die
row = outline.height() / (len(KINDS) + 1)
x = outline.right + 4.0
for index, (key, label, _) in enumerate(KINDS):
    y = outline.top - (index + 1) * row
    top.shapes(layers[key]).insert(db.DBox(x, y, x + 0.7 * row, y + 0.7 * row))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(x + 1.2 * row, y + 0.35 * row))))
top.shapes(text_layer).insert(db.DText(
    "%s: %d spare clusters, %d new cells" % (os.path.basename(def_file), len(clusters), len(new_cells)),
    db.DTrans(db.DVector(outline.left, outline.top + 4.0))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "%.1f" % (0.35 * row))
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "spares"


def show(layer, colour, fill, line=1):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


# a layer later in the list is drawn over those before it, so the old cells go first
for number in reversed(range(len(KINDS))):
    key, _, colour = KINDS[number]
    show(number + 1, colour, key not in ("cluster", "new"), 2 if key in ("cluster", "new") else 1)
show(100, 0x404040, False, 2)
show(101, 0x000000, False, 1)
show(102, 0x000000, False)

view.max_hier()
view.zoom_box(db.DBox(outline.left - 2, outline.bottom - 2, outline.right + 60, outline.top + 9))
height = int(width * (outline.height() + 11) / (outline.width() + 62))
view.save_image(output, width, height)
if not os.path.exists(output):
    raise SystemExit("spares image: %s was not written" % output)
