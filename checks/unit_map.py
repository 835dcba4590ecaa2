"""Assign every standard cell of a DEF to a unit of the design and judge where each unit lies."""

import argparse
import os
import re
import sys

from openroad import Design, Tech

# units by the instance names of the top
UNITS = [
    ("queue", ["u_cmd_queue"]),
    ("axi", ["u_axi_port", "u_regs", "u_rst_axi"]),
    ("sequencer", ["u_sequencer", "u_timebase"]),
    ("table", ["u_desc_table"]),
    ("shapes", ["u_shape_store"]),
    ("engine0", ["u_engine0"]),
    ("engine1", ["u_engine1"]),
    ("interp0", ["u_interp0"]),
    ("interp1", ["u_interp1"]),
    ("coefficients", ["u_coef_store"]),
    ("gain0", ["u_gain0"]),
    ("gain1", ["u_gain1"]),
    ("mixer", ["u_mix"]),
    ("enables", ["u_clock_enables", "u_rst_core"]),
]
CLASSES = ["clock", "scan", "ports", "spare", "shared", "tap", "fill"]
SPARE_PREFIX = "spare_"

# Where the floorplan puts a unit, judged by the centre of its main cluster against the
# bank block: west of it, east of its west edge (channels, south band, east column), or
# east of it at the DAC edge.
PLACES = {
    "queue": "west",
    "axi": "west",
    "sequencer": "west",
    "table": "west",
    "engine0": "datapath",
    "engine1": "datapath",
    "interp0": "datapath",
    "interp1": "datapath",
    "gain0": "east",
    "gain1": "east",
    "mixer": "east",
}

# main cluster: the largest 8-connected group of grid bins in each of which the unit holds
# at least BIN_SHARE of the logic cells
BIN_UM = 5.0
BIN_SHARE = 0.2
NET_COUNT = 5

BANK_MASTER = "fakeram_256x64"
SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "fill"}
CLOCK_PORTS = ["clk_core", "clk_axi", "clk_cmd"]
SCAN_ENABLE = "scan_en"


def unit_of_name(name):
    top = name.split(".", 1)[0]
    for unit, prefixes in UNITS:
        if top in prefixes:
            return unit
    return None


def load(arguments):
    tech = Tech()
    for lef in arguments.lef:
        if not os.path.exists(lef):
            raise RuntimeError("no LEF %s" % lef)
        tech.readLef(lef)
    if not os.path.exists(arguments.def_file):
        raise RuntimeError("no DEF %s" % arguments.def_file)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise RuntimeError("%s holds no cells" % arguments.def_file)
    return tech, design, block


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_register(inst):
    return SEQUENTIAL.match(inst.getMaster().getName()) is not None


def trace_tree(block, port_names, through):
    """Cells that a port reaches through cells for which through(inst, iterm) holds."""
    found = set()
    nets = []
    for name in port_names:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError("no port %s" % name)
        nets.append(bterm.getNet())
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in sinks(net):
            inst = iterm.getInst()
            if not through(inst, iterm) or inst.getId() in found:
                continue
            found.add(inst.getId())
            nets.extend(iterm.getNet() for iterm in outputs(inst))
    return found


def classify(block):
    insts = list(block.getInsts())
    kind = {}

    # physical cells, macros and registers
    endpoints = []
    for inst in insts:
        master = inst.getMaster().getName()
        physical = next((PHYSICAL[prefix] for prefix in PHYSICAL if master.startswith(prefix)), None)
        if physical:
            kind[inst.getId()] = physical
        elif inst.getName().startswith(SPARE_PREFIX):
            kind[inst.getId()] = "spare"
        elif inst.getMaster().isBlock() or is_register(inst):
            endpoints.append(inst)

    # The clock tree goes through buffers, inverters and the regional gates up to the
    # clock pins of registers and macros, and the scan enable tree through buffers only.
    def clock_through(inst, iterm):
        if inst.getMaster().isBlock():
            return False
        if is_register(inst):
            return inst.getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK"
        return True

    def buffer_through(inst, iterm):
        return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None

    clock = trace_tree(block, CLOCK_PORTS, clock_through)
    scan = trace_tree(block, [SCAN_ENABLE], buffer_through)
    for inst_id in clock:
        kind[inst_id] = "clock"
    for inst_id in scan:
        kind.setdefault(inst_id, "scan")

    # registers, macros and tie cells by name
    missing = []
    for inst in insts:
        if inst.getId() in kind:
            continue
        unit = unit_of_name(inst.getName())
        if unit is None and (inst.getMaster().isBlock() or is_register(inst)):
            missing.append(inst.getName())
        elif unit is not None and (inst.getMaster().isBlock() or is_register(inst)
                                   or inst.getMaster().getName().startswith("TIE")):
            kind[inst.getId()] = unit

    # cells on a port net
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getName() in CLOCK_PORTS or net.getSigType() in ("POWER", "GROUND"):
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getId() not in kind and not inst.getMaster().isBlock() and not is_register(inst):
                kind[inst.getId()] = "ports"
    for inst in insts:
        if inst.getId() not in kind and inst.getName().startswith("scan_out_gate"):
            kind[inst.getId()] = "ports"

    # Each other cell takes the unit of most of the registers and macros that it reaches
    # through logic. Bits of one integer stand for the endpoints, ordered by unit.
    order = [unit for unit, _ in UNITS]
    endpoints = [inst for inst in endpoints if kind.get(inst.getId()) in order]
    endpoints.sort(key=lambda inst: order.index(kind[inst.getId()]))
    bit = {inst.getId(): index for index, inst in enumerate(endpoints)}
    ranges = {}
    for index, inst in enumerate(endpoints):
        unit = kind[inst.getId()]
        start, _ = ranges.get(unit, (index, index))
        ranges[unit] = (start, index + 1)

    logic = [inst for inst in insts if inst.getId() not in kind]
    logic_ids = {inst.getId() for inst in logic}
    reach = {}

    def fanout(inst):
        mask = 0
        later = []
        for iterm in outputs(inst):
            for sink in sinks(iterm.getNet()):
                other = sink.getInst()
                if other.getId() in bit:
                    mask |= 1 << bit[other.getId()]
                elif other.getId() in logic_ids:
                    later.append(other)
        return mask, later

    for start in logic:
        if start.getId() in reach:
            continue
        stack = [(start, None)]
        while stack:
            inst, pending = stack.pop()
            if inst.getId() in reach and pending is None:
                continue
            if pending is None:
                mask, later = fanout(inst)
                reach[inst.getId()] = None
                stack.append((inst, (mask, later)))
                stack.extend((other, None) for other in later if other.getId() not in reach)
            else:
                mask, later = pending
                for other in later:
                    mask |= reach.get(other.getId()) or 0
                reach[inst.getId()] = mask

    for inst in logic:
        mask = reach[inst.getId()] or 0
        counts = []
        for unit in order:
            if unit in ranges:
                start, end = ranges[unit]
                counts.append(((mask >> start) & ((1 << (end - start)) - 1)).bit_count())
            else:
                counts.append(0)
        best = max(counts)
        if best == 0 or counts.count(best) > 1:
            kind[inst.getId()] = "shared"
        else:
            kind[inst.getId()] = order[counts.index(best)]

    return insts, kind, missing


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clusters(block, insts, kind):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    columns = int((core.xMax() - core.xMin()) / scale / BIN_UM) + 1
    rows = int((core.yMax() - core.yMin()) / scale / BIN_UM) + 1

    def bin_of(inst):
        x, y = centre(inst.getBBox())
        column = min(columns - 1, max(0, int((x - core.xMin()) / scale / BIN_UM)))
        row = min(rows - 1, max(0, int((y - core.yMin()) / scale / BIN_UM)))
        return column, row

    totals = {}
    per_unit = {}
    for inst in insts:
        unit = kind[inst.getId()]
        if inst.getMaster().isBlock() or unit in ("tap", "fill"):
            continue
        place = bin_of(inst)
        totals[place] = totals.get(place, 0) + 1
        per_unit.setdefault(unit, {}).setdefault(place, []).append(inst)

    results = {}
    for unit, _ in UNITS:
        bins = per_unit.get(unit, {})
        count = sum(len(cells) for cells in bins.values())
        held = {place for place, cells in bins.items() if len(cells) >= BIN_SHARE * totals[place]}
        groups = []
        while held:
            group = {held.pop()}
            frontier = list(group)
            while frontier:
                column, row = frontier.pop()
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        neighbour = (column + dx, row + dy)
                        if neighbour in held:
                            held.remove(neighbour)
                            group.add(neighbour)
                            frontier.append(neighbour)
            groups.append(group)
        groups.sort(key=lambda group: -sum(len(bins[place]) for place in group))
        main = groups[0] if groups else set()
        inside = [inst for place in main for inst in bins[place]]
        if inside:
            boxes = [inst.getBBox() for inst in inside]
            box = (min(b.xMin() for b in boxes) / scale, min(b.yMin() for b in boxes) / scale,
                   max(b.xMax() for b in boxes) / scale, max(b.yMax() for b in boxes) / scale)
            middle = (sum(centre(b)[0] for b in boxes) / len(boxes) / scale,
                      sum(centre(b)[1] for b in boxes) / len(boxes) / scale)
        else:
            box = None
            middle = None
        results[unit] = {
            "count": count,
            "box": box,
            "middle": middle,
            "outside": (count - len(inside)) / count if count else 1.0,
            "groups": len(groups),
        }
    return results


def pin_point(iterm):
    box = iterm.getBBox()
    return centre(box)


def half_perimeter(net, scale):
    points = [pin_point(iterm) for iterm in net.getITerms()]
    points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
    if len(points) < 2:
        return 0.0
    return (max(p[0] for p in points) - min(p[0] for p in points)
            + max(p[1] for p in points) - min(p[1] for p in points)) / scale


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND", "CLOCK")]


def inter_unit_nets(block, kind):
    units = {unit for unit, _ in UNITS}
    scale = block.getDbUnitsPerMicron()
    found = []
    for net in signal_nets(block):
        iterms = list(net.getITerms())
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        if len(drivers) != 1:
            continue
        source = kind.get(drivers[0].getInst().getId())
        targets = {kind.get(iterm.getInst().getId()) for iterm in iterms if iterm.isInputSignal()}
        targets = sorted((targets & units) - {source})
        if source not in units or not targets:
            continue
        found.append((half_perimeter(net, scale), net.getName(), source, targets))
    found.sort(key=lambda entry: -entry[0])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs, in order")
    parser.add_argument("--cells", help="file for the placed cells by unit, which the picture reads")
    parser.add_argument("--bank-master", default=BANK_MASTER, help="macro of the shape memory banks")
    parser.add_argument("--unplanned", action="append", default=[], choices=sorted(PLACES),
                        help="a unit whose place the floorplan leaves to the placer, so it is not judged")
    arguments = parser.parse_args(sys.argv[1:])

    failures = 0

    def result(name, value, limit, ok):
        nonlocal failures
        print("%-40s %-26s %-20s %s" % (name, value, limit, "PASS" if ok else "FAIL"))
        if not ok:
            failures += 1

    try:
        # the design owns the database, so it must outlive the block
        tech, design, block = load(arguments)
        insts, kind, missing = classify(block)
    except RuntimeError as error:
        result("read layout", str(error), "readable", False)
        return 1

    result("registers outside every unit", len(missing), "0", not missing)
    for name in missing[:10]:
        print("    %s" % name)

    # cell counts
    counts = {}
    for inst in insts:
        counts[kind[inst.getId()]] = counts.get(kind[inst.getId()], 0) + 1
    registers = {}
    for inst in insts:
        if is_register(inst) and not inst.getMaster().isBlock():
            registers[kind[inst.getId()]] = registers.get(kind[inst.getId()], 0) + 1

    # main clusters
    scale = block.getDbUnitsPerMicron()
    placed = clusters(block, insts, kind)
    print()
    print("%-13s %-32s %7s %7s %8s %7s" % ("unit", "main cluster (um)", "cells", "regs", "outside", "groups"))
    for unit, _ in UNITS:
        entry = placed[unit]
        box = "%.1f %.1f %.1f %.1f" % entry["box"] if entry["box"] else "none"
        print("%-13s %-32s %7d %7d %7.1f%% %7d" % (unit, box, entry["count"], registers.get(unit, 0),
                                                  100 * entry["outside"], entry["groups"]))
    for name in CLASSES:
        print("%-13s %-32s %7d" % (name, "", counts.get(name, 0)))
    print()

    banks = [inst.getBBox() for inst in insts if inst.getMaster().getName() == arguments.bank_master]
    if not banks:
        result("bank macros", 0, ">= 1", False)
        return 1
    bank_left = min(box.xMin() for box in banks) / scale
    bank_right = max(box.xMax() for box in banks) / scale
    for unit, _ in UNITS:
        entry = placed[unit]
        result("%s registers" % unit, registers.get(unit, 0), ">= 1", registers.get(unit, 0) > 0)
        if unit not in PLACES:
            continue
        if unit in arguments.unplanned:
            if entry["middle"]:
                print("%-40s %-26s %-20s %s" % ("%s cluster centre x" % unit, "%.1f um" % entry["middle"][0],
                                                "left to the placer", "NOTE"))
            continue
        if not entry["middle"]:
            result("%s main cluster" % unit, "none", "found", False)
            continue
        x = entry["middle"][0]
        if PLACES[unit] == "west":
            result("%s cluster centre x" % unit, "%.1f um" % x, "< %.1f" % bank_left, x < bank_left)
        elif PLACES[unit] == "datapath":
            result("%s cluster centre x" % unit, "%.1f um" % x, ">= %.1f" % bank_left, x >= bank_left)
        else:
            result("%s cluster centre x" % unit, "%.1f um" % x, ">= %.1f" % bank_right, x >= bank_right)

    print()
    nets = inter_unit_nets(block, kind)
    total = sum(half_perimeter(net, scale) for net in signal_nets(block))
    print("signal nets, half-perimeter of their pins: %.0f um, %d nets between units (%.0f um)"
          % (total, len(nets), sum(entry[0] for entry in nets)))
    print("longest nets between units:")
    for length, name, source, targets in nets[:NET_COUNT]:
        print("    %8.1f um  %-20s %s -> %s" % (length, name, source, " ".join(targets)))
    result("nets between units", len(nets), ">= 1", len(nets) > 0)

    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            handle.write("# unit x1 y1 x2 y2, in um\n")
            for inst in insts:
                box = inst.getBBox()
                name = "macro" if inst.getMaster().isBlock() else kind[inst.getId()]
                if name in ("fill",):
                    continue
                handle.write("%s %.3f %.3f %.3f %.3f\n" % (name, box.xMin() / scale, box.yMin() / scale,
                                                             box.xMax() / scale, box.yMax() / scale))
            die = block.getDieArea()
            handle.write("die %.3f %.3f %.3f %.3f\n" % (die.xMin() / scale, die.yMin() / scale,
                                                        die.xMax() / scale, die.yMax() / scale))

    if failures:
        print("unit placement: %d failed" % failures)
        return 1
    print("unit placement: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
