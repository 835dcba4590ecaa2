#!/usr/bin/env python3
"""Print the pins of the block's abstract by edge, buses grouped, and its supply straps."""

import argparse
import re
import sys

EDGE_ORDER = ("west", "south", "east", "north")
TOLERANCE = 1e-4


class AbstractError(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise AbstractError("%s: %s" % (path, error.strerror))

    size = None
    pins = []
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if in_obstruction:
            if words[0] == "END":
                in_obstruction = False
            continue
        if pin is None:
            if words[0] == "SIZE":
                match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise AbstractError("line %d: SIZE not read: %s" % (number, line.strip()))
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obstruction = True
            continue

        # inside a pin
        if words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise AbstractError("line %d: rectangle not read: %s" % (number, line.strip()))
            if layer is None or len(box) != 4:
                raise AbstractError("line %d: rectangle without a layer: %s" % (number, line.strip()))
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if not pin["shapes"] or pin["direction"] is None:
                raise AbstractError("pin %s has no shape or no direction" % pin["name"])
            pins.append(pin)
            pin = None
            layer = None
        elif words[0] not in ("PORT", "END", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA"):
            raise AbstractError("line %d: not read inside pin %s: %s" % (number, pin["name"], line.strip()))

    if size is None:
        raise AbstractError("%s: no SIZE of the macro" % path)
    if not pins:
        raise AbstractError("%s: no PIN" % path)
    return size, pins


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if abs(x1) < TOLERANCE:
        return "west", (y1 + y2) / 2
    if abs(x2 - width) < TOLERANCE:
        return "east", (y1 + y2) / 2
    if abs(y1) < TOLERANCE:
        return "south", (x1 + x2) / 2
    if abs(y2 - height) < TOLERANCE:
        return "north", (x1 + x2) / 2
    return None, None


def bus_of(name):
    match = re.match(r"^(.+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(size, pins):
    groups = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            raise AbstractError("pin %s has %d shapes, one expected" % (pin["name"], len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, size)
        if edge is None:
            raise AbstractError("pin %s at %s lies on no edge" % (pin["name"], box))
        base, bit = bus_of(pin["name"])
        group = groups.setdefault((edge, base, layer, pin["direction"]), {"bits": [], "positions": []})
        if bit is not None:
            group["bits"].append(bit)
        group["positions"].append(position)

    rows = []
    for (edge, base, layer, direction), group in groups.items():
        name = base
        if group["bits"]:
            bits = sorted(group["bits"])
            if bits != list(range(bits[0], bits[-1] + 1)):
                name = "%s[%s]" % (base, ",".join(str(bit) for bit in bits))
            else:
                name = "%s[%d:%d]" % (base, bits[-1], bits[0])
        rows.append((EDGE_ORDER.index(edge), min(group["positions"]), edge, name, layer, direction,
                     max(group["positions"]), len(group["positions"])))
    rows.sort()
    return rows


def supply_rows(size, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        boxes = [box for layer, box in pin["shapes"]]
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        if vertical:
            centers = sorted((box[0] + box[2]) / 2 for box in boxes)
            widths = {round(box[2] - box[0], 4) for box in boxes}
            span = (min(box[1] for box in boxes), max(box[3] for box in boxes))
        else:
            centers = sorted((box[1] + box[3]) / 2 for box in boxes)
            widths = {round(box[3] - box[1], 4) for box in boxes}
            span = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        steps = {round(later - earlier, 4) for earlier, later in zip(centers, centers[1:])}
        if len(widths) != 1 or len(steps) > 1:
            raise AbstractError("supply %s: straps of widths %s at steps %s, one of each expected"
                                % (pin["name"], sorted(widths), sorted(steps)))
        rows.append((pin["name"], ",".join(layers), "vertical" if vertical else "horizontal", len(boxes),
                     widths.pop(), steps.pop() if steps else 0.0, centers[0], centers[-1], span))
    if not rows:
        raise AbstractError("no supply pin")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the block's LEF abstract")
    arguments = parser.parse_args()

    try:
        size, pins = read_abstract(arguments.abstract)
        signals = signal_rows(size, pins)
        supplies = supply_rows(size, pins)
    except AbstractError as error:
        print("pin table: FAIL, %s" % error)
        return 1

    print("outline %.3f x %.3f um, %d signal pins, %d supply pins" % (
        size[0], size[1], sum(row[7] for row in signals), len(supplies)))
    print()
    print(table(("edge", "pins", "layer", "dir", "from (um)", "to (um)", "count"),
                [(edge, "``%s``" % name, layer, direction, "%.3f" % low, "%.3f" % high, count)
                 for order, low, edge, name, layer, direction, high, count in signals]))
    print()
    print(table(("net", "layer", "straps", "count", "width (um)", "pitch (um)", "first (um)", "last (um)", "span (um)"),
                [(name, layer, orientation, count, "%.3f" % width, "%.3f" % pitch, "%.3f" % first, "%.3f" % last,
                  "%.3f to %.3f" % span)
                 for name, layer, orientation, count, width, pitch, first, last, span in supplies]))
    print()
    print("pin table: read %d pins of %s" % (len(pins), arguments.abstract))
    return 0


if __name__ == "__main__":
    sys.exit(main())
