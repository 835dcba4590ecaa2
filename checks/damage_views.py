#!/usr/bin/env python3
"""Write a damaged copy of a hand-off view, so that the view checks can be seen to fail."""

import argparse
import os
import re
import sys

TOP = os.environ.get("TOP", "shiraz_awg")


def read(path):
    with open(path) as handle:
        return handle.read()


def lef_pin(text, name):
    start = text.find("PIN %s\n" % name)
    if start < 0:
        sys.exit("no pin %s" % name)
    return start, text.find("END %s" % name, start)


def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced group at %d" % start)


def liberty_pin(text, name):
    start = text.find('pin("%s")' % name)
    if start < 0:
        sys.exit("no pin %s" % name)
    return start, group_end(text, start)


def lef_size(text):
    text, count = re.subn(r"SIZE (\S+) BY (\S+) ;", lambda match: "SIZE %s BY %.3f ;" % (
        match.group(1), float(match.group(2)) - 1.0), text, count=1)
    if not count:
        sys.exit("no SIZE")
    return text, "macro made 1 um lower"


def lef_edge(text):
    start, end = lef_pin(text, "dac_data[3]")
    block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lambda match: "RECT  0 %s %.3f %s ;" % (
        match.group(2), float(match.group(3)) - float(match.group(1)), match.group(4)), text[start:end])
    return text[:start] + block + text[end:], "dac_data[3] moved to the west edge"


def lef_supply(text):
    start, end = lef_pin(text, "VSS")
    block = text[start:end].replace("LAYER M9 ;", "LAYER M8 ;", 1)
    return text[:start] + block + text[end:], "first VSS strap moved to M8"


def lib_arc(text):
    start, end = liberty_pin(text, "dac_data[5]")
    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", lambda match: match.group(1) + re.sub(
        r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + 300.0), match.group(2)),
        text[start:end])
    return text[:start] + block + text[end:], "clock to dac_data[5] 300 ps later"


def lib_missing(text):
    start, end = liberty_pin(text, "cmd_data[7]")
    block = text[start:end]
    removed = 0
    while "timing()" in block:
        first = block.index("timing()")
        block = block[:first] + block[group_end(block, first):]
        removed += 1
    if not removed:
        sys.exit("cmd_data[7] has no timing group")
    return text[:start] + block + text[end:], "%d timing groups of cmd_data[7] removed" % removed


def lib_fast(text):
    text, count = re.subn(r"library \(%s_slow\)" % TOP, "library (%s_fast)" % TOP, text, count=1)
    if not count:
        sys.exit("no library %s_slow" % TOP)
    return text, "slow view renamed as the fast one"


def spef_net(text):
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M):
        connections = re.search(r"\*CONN\n(.*?)\*CAP", match.group(0), re.S).group(1)
        if re.search(r"^\*I \S+ I\b", connections, re.M):
            names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*PORTS")], re.M))
            name = names.get(match.group(1), match.group(1))
            return text[:match.start()] + text[match.end():], "parasitics of net %s removed" % name
    sys.exit("no net with a load")


def spef_name(text):
    match = re.search(r"^(\*\d+) (\S+)$", text, re.M)
    if not match:
        sys.exit("no name map")
    return text[:match.start()] + "%s %s_stale" % (match.group(1), match.group(2)) + text[match.end():], \
        "net %s renamed %s_stale" % (match.group(2), match.group(2))


def gds_top(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    layout.top_cell().name = TOP + "_copy"
    layout.write(target)
    return "top cell renamed %s_copy" % TOP


def gds_outline(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(db.LayerInfo(235, 0))
    shapes = top.shapes(layer)
    box = next(shape for shape in shapes.each() if shape.is_box())
    outline = box.box
    shapes.erase(box)
    shapes.insert(db.Box(outline.left, outline.bottom, outline.right - int(round(1.0 / layout.dbu)), outline.top))
    layout.write(target)
    return "outline made 1 um narrower"


def gds_cell(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = next(layout.cell(index) for index in layout.top_cell().each_child_cell()
                if layout.cell(index).name.startswith("INVx1_ASAP7"))
    cell.clear()
    layout.write(target)
    return "layout of %s removed" % cell.name


TEXT_DAMAGE = {
    "lef_size": lef_size,
    "lef_edge": lef_edge,
    "lef_supply": lef_supply,
    "lib_arc": lib_arc,
    "lib_missing": lib_missing,
    "lib_fast": lib_fast,
    "spef_net": spef_net,
    "spef_name": spef_name,
}

LAYOUT_DAMAGE = {
    "gds_top": gds_top,
    "gds_outline": gds_outline,
    "gds_cell": gds_cell,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(list(TEXT_DAMAGE) + list(LAYOUT_DAMAGE)))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if arguments.damage in LAYOUT_DAMAGE:
        print(arguments.damage + ": " + LAYOUT_DAMAGE[arguments.damage](arguments.source, arguments.target))
        return 0
    text, change = TEXT_DAMAGE[arguments.damage](read(arguments.source))
    print(arguments.damage + ": " + change)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
