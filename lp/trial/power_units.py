"""Standard-cell power of a sign-off power run by unit and by group, checked against its report."""

import argparse
import csv
import os
import sys

from netlist import GATE, MACRO, PHYSICAL, Netlist, fail, read_figures, read_instances, unit_of

GROUPS = ["clock", "sequential", "combinational"]
TOLERANCE = 0.01


def attribute(netlist, named):
    """Each unnamed logic cell takes the unit of most of the registers and macros it reaches."""
    endpoints = sorted((name for name in named), key=lambda name: (named[name], name))
    bit = {name: index for index, name in enumerate(endpoints)}
    ranges = {}
    for index, name in enumerate(endpoints):
        start, _ = ranges.get(named[name], (index, index))
        ranges[named[name]] = (start, index + 1)

    reach = {}

    def fanout(name):
        outputs = [net for pin, net in netlist.pins[name].items() if (name, pin) == netlist.drivers.get(net)]
        return [sink for net in outputs for sink, _ in netlist.sinks.get(net, [])]

    def terminal(name):
        return name in bit or netlist.is_register(name) or MACRO.match(netlist.cell[name])

    def mask_of(start):
        stack = [start]
        visiting = set()
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            later = [sink for sink in fanout(name) if not terminal(sink) and sink not in reach]
            if later and name not in visiting:
                visiting.add(name)
                stack.extend(sink for sink in later if sink not in visiting)
                continue
            mask = 0
            for sink in fanout(name):
                if sink in bit:
                    mask |= 1 << bit[sink]
                else:
                    mask |= reach.get(sink, 0)
            reach[name] = mask
            stack.pop()
        return reach[start]

    units = {}
    for name in netlist.cell:
        if name in bit or terminal(name):
            continue
        mask = mask_of(name)
        best, count = None, 0
        for unit, (start, end) in ranges.items():
            hits = ((mask >> start) & ((1 << (end - start)) - 1)).bit_count()
            if hits > count:
                best, count = unit, hits
        units[name] = best
    return units


def classify(netlist, clock):
    """Unit and group of every standard cell; macros and physical cells are left out."""
    named = {}
    for name, cell in netlist.cell.items():
        unit = unit_of(name)
        if unit and (netlist.is_register(name) or MACRO.match(cell)):
            named[name] = unit
    reached = attribute(netlist, named)
    table = {}
    for name, cell in netlist.cell.items():
        if MACRO.match(cell) or PHYSICAL.match(cell):
            continue
        if name in clock:
            group = "clock"
        elif netlist.is_register(name):
            group = "sequential"
        else:
            group = "combinational"
        if name.startswith("spare_"):
            unit = "spare"
        elif name in clock:
            unit = "clock gates" if GATE.match(cell) else "clock tree"
        else:
            unit = unit_of(name) or reached.get(name) or "other"
        named_by = "name" if unit_of(name) else "reach"
        table[name] = (unit, group, named_by)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("output", help="prefix of the tables written")
    parser.add_argument("--netlist", help="the layout's netlist, by default the one the run exported")
    arguments = parser.parse_args()

    figures = read_figures(arguments.run)
    rows = read_instances(arguments.run)
    netlist = Netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"))
    clock = netlist.clock_cells()
    table = classify(netlist, clock)

    missing = [name for name, row in rows.items() if name not in netlist.cell and not PHYSICAL.match(row["cell"])]
    if missing:
        fail("%d instances of the power table are not in the netlist, such as %s" % (len(missing), missing[0]))

    sums = {}
    leakage = {}
    by_group = dict.fromkeys(GROUPS, 0.0)
    by_kind = {"name": 0.0, "reach": 0.0}
    total = 0.0
    for name, row in rows.items():
        if name not in table:
            continue
        unit, group, named_by = table[name]
        power = row["total_w"] * 1e3
        sums[(unit, group)] = sums.get((unit, group), 0.0) + power
        leakage[unit] = leakage.get(unit, 0.0) + row["leakage_w"] * 1e3
        by_group[group] += power
        by_kind[named_by] += power
        total += power

    expected = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    units = sorted({unit for unit, _ in sums}, key=lambda unit: -sum(sums.get((unit, g), 0) for g in GROUPS))
    with open(arguments.output + ".tsv", "w", newline="") as output:
        writer = csv.writer(output, delimiter="\t")
        writer.writerow(["unit"] + [g + "_mw" for g in GROUPS] + ["leakage_mw", "total_mw"])
        for unit in units:
            values = [sums.get((unit, g), 0.0) for g in GROUPS]
            writer.writerow([unit] + ["%.4f" % v for v in values] + ["%.4f" % leakage[unit], "%.4f" % sum(values)])
    with open(arguments.output + "_cells.tsv", "w", newline="") as output:
        writer = csv.writer(output, delimiter="\t")
        writer.writerow(["instance", "cell", "unit", "group", "by"])
        for name, (unit, group, named_by) in sorted(table.items()):
            writer.writerow([name, netlist.cell[name], unit, group, named_by])

    print("%-16s %10s %10s %10s %10s %10s" % ("unit (mW)", *GROUPS, "leakage", "total"))
    for unit in units:
        values = [sums.get((unit, g), 0.0) for g in GROUPS]
        print("%-16s %10.3f %10.3f %10.3f %10.3f %10.3f" % (unit, *values, leakage[unit], sum(values)))
    print("%-16s %10.3f %10.3f %10.3f %10.3f %10.3f" % ("sum", *[by_group[g] for g in GROUPS],
                                                      sum(leakage.values()), total))
    print("sign-off groups  %10.3f %10.3f %10.3f %10s %10.3f" % (
        figures["clock_power_mw"], figures["sequential_power_mw"], figures["combinational_power_mw"], "",
        figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]))
    print("cells with a unit by name %.3f mW, by the registers they reach %.3f mW" % (by_kind["name"], by_kind["reach"]))
    status = abs(total - expected) <= TOLERANCE * expected
    print("standard cells %.4f mW, report %.4f mW (power - macro - pad), %+.2f %%: %s" % (
        total, expected, 100.0 * (total - expected) / expected, "PASS" if status else "FAIL"))
    for group in GROUPS:
        reported = figures["%s_power_mw" % group]
        print("group %-13s %.4f mW, report %.4f mW, %+.2f %%" % (
            group, by_group[group], reported, 100.0 * (by_group[group] - reported) / reported))
    sys.exit(0 if status else 1)


if __name__ == "__main__":
    main()
