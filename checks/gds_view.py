import os
import re
import sys

import pya

top_name = os.environ.get("TOP", "shiraz_awg")
outline_layer = pya.LayerInfo(235, 0)
macros = os.environ.get("CHECK_MACROS", "fakeram_256x64 fakeram7_128x64 fakeregfile_64x64").split()

failures = 0


def result(name, value, limit, ok):
    global failures
    print("%-40s %-22s %-22s %s" % (name, value, limit, "PASS" if ok else "FAIL"))
    if not ok:
        failures += 1


def detail(lines):
    for line in lines[:10]:
        print("    " + line)
    if len(lines) > 10:
        print("    ... %d more" % (len(lines) - 10))


def finish():
    if failures:
        print("GDS view: %d failed" % failures)
        sys.exit(1)
    print("GDS view: all passed")
    sys.exit(0)


# die of the final layout
die = None
try:
    with open(os.environ["VIEW_DEF"]) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                def_dbu = int(units.group(1))
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if area:
                die = [int(value) / def_dbu for value in area.groups()]
            if line.startswith("COMPONENTS"):
                break
except (OSError, NameError) as error:
    result("die of the final layout", "unreadable", "DIEAREA", False)
    detail([str(error)])
    finish()
if die is None:
    result("die of the final layout", "no DIEAREA", "DIEAREA", False)
    finish()

gds = os.environ["VIEW_GDS"]
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    result("read GDS", os.path.basename(gds), "readable", False)
    detail([str(error)])
    finish()

tops = [cell.name for cell in layout.top_cells()]
result("top cell", ", ".join(tops) or "none", top_name, tops == [top_name])
top = layout.cell(top_name)
if top is None:
    finish()

# outline, the bounding box of the kit's die area layer in the top cell
def corners(box):
    return "%.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top)


layer = layout.find_layer(outline_layer)
shapes = 0
outline = pya.DBox()
if layer is not None:
    for shape in top.shapes(layer).each():
        shapes += 1
        outline += shape.dbbox()
expected = pya.DBox(*die)
result("outline on %s (um)" % outline_layer, corners(outline) if shapes else "none", corners(expected),
       shapes > 0 and outline == expected)

# Every shape of the layout must lie inside the die. The two are compared in database units,
# since a die edge in microns can differ from the same edge of the layout in the last bit.
bbox = top.dbbox()
result("extent of the layout (um)", "%.3f x %.3f" % (bbox.width(), bbox.height()),
       "inside %.3f x %.3f" % (expected.width(), expected.height()), top.bbox().inside(expected.to_itype(layout.dbu)))

# cells without layout
# The kit has no layout for the three SRAM masters, so the chip merge supplies them.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.bbox().empty()))
used = set(layout.cell(index).name for index in top.each_child_cell())
unexpected = [name for name in empty if name not in macros]
absent = [name for name in macros if name not in used]
result("cells without layout", len(empty), "the %d SRAM masters" % len(macros), not unexpected and not absent)
detail(["no layout: " + name for name in empty])
detail(["SRAM master not placed: " + name for name in absent])
print("%-40s %d" % ("cells", layout.cells()))

finish()
