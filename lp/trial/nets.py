"""Switching power of the busy standard-cell nets with their wire share (lever 3), the clock tree by
level (lever 4) and leakage by threshold (lever 5)."""

import argparse
import collections
import csv
import os
import re

from netlist import (GATE, MACRO, OUTPUT_PINS, Netlist, fail, liberty_files, need, read_activity,
                     read_instances, read_liberty)

BUSY = 0.25
LONG_UM = 50.0
NAMED_KINDS = [
    ("alignment mux outputs", re.compile(r"^u_engine\d\.lane_sample")),
    ("sample windows", re.compile(r"^u_interp\d\.window")),
    ("coefficient stage", re.compile(r"^u_interp\d\.stage1_coefficient")),
    ("interpolator outputs", re.compile(r"^u_interp\d\.out_(sample|gain)")),
]


def register_base(name):
    return re.sub(r"(\[\d+\])*(\$_[A-Z0-9_]*)?$", "", name)


def read_spef_caps(path):
    names, caps = {}, {}
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap)
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
    if not caps:
        fail("no nets in %s" % path)
    return caps


def read_places(path):
    places, units = {}, 1000.0
    inside = False
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        fail("no placed components in %s" % path)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs=2, help="sign-off folders of the workload and of the idle power run")
    parser.add_argument("units", help="cell table of the workload written by power_units.py")
    parser.add_argument("output", help="prefix of the tables written")
    arguments = parser.parse_args()

    workload = arguments.runs[0]
    netlist = Netlist(os.path.join(workload, "layout", "final.v"))
    clock = netlist.clock_cells()
    unit_of = {row["instance"]: row["unit"] for row in csv.DictReader(open(need(arguments.units)), delimiter="\t")}
    pin_caps = read_liberty(liberty_files(workload))
    wire_caps = read_spef_caps(os.path.join(workload, "parasitics", "SS.spef"))
    places = read_places(os.path.join(workload, "layout", "final.def"))
    rows = read_instances(workload)
    activity = read_activity(workload)

    # busy nets driven by standard cells, outside the clock tree
    nets = []
    for net, (driver, pin) in netlist.drivers.items():
        cell = netlist.cell[driver]
        if MACRO.match(cell) or driver in clock or driver not in rows:
            continue
        rate = activity.get("%s.%s" % (driver, pin), (0.0, 0.0))[0] / 1e9
        if rate == 0.0:
            continue
        sinks = netlist.sinks.get(net, [])
        pin_cap = sum(pin_caps.get((netlist.cell[name], sink_pin), 0.0) for name, sink_pin in sinks)
        wire_cap = wire_caps.get(net, 0.0) * 1e3
        outputs = [p for p, n in netlist.pins[driver].items() if p in OUTPUT_PINS and n in netlist.drivers]
        share = 1.0
        if len(outputs) > 1:
            loads = {p: wire_caps.get(netlist.pins[driver][p], 0.0) * 1e3 + sum(
                pin_caps.get((netlist.cell[name], q), 0.0) for name, q in netlist.sinks.get(netlist.pins[driver][p], []))
                for p in outputs}
            share = loads[pin] / max(sum(loads.values()), 1e-9)
        switching = rows[driver]["switching_w"] * share * 1e3
        points = [places[name] for name in [driver] + [name for name, _ in sinks] if name in places]
        length = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points)
                  - min(y for _, y in points)) if points else 0.0
        source = driver if netlist.is_register(driver) else next(
            (name for name, _ in sinks if netlist.is_register(name)), "")
        kind = register_base(source) if source else "logic"
        named = next((label for label, pattern in NAMED_KINDS if pattern.match(kind)), "")
        if not named and not netlist.is_register(driver):
            named = next((label for label, pattern in NAMED_KINDS
                          if any(pattern.match(register_base(name)) for name, _ in sinks)), "")
        wire_share = wire_cap / max(wire_cap + pin_cap, 1e-9)
        nets.append((net, unit_of.get(driver, "other"), kind, named, rate, length, wire_cap, pin_cap, switching,
                     switching * wire_share))

    every = nets
    print("every toggling net driven by a standard cell outside the clock tree: %d, switching %.3f mW, wire part %.3f mW"
          % (len(every), sum(item[8] for item in every), sum(item[9] for item in every)))
    nets = [item for item in every if item[4] >= BUSY]
    nets.sort(key=lambda item: -item[8])
    with open(arguments.output + ".tsv", "w", newline="") as output:
        writer = csv.writer(output, delimiter="\t")
        writer.writerow(["net", "unit", "kind", "named_kind", "toggles_per_cycle", "hpwl_um", "wire_ff", "pin_ff",
                         "switching_mw", "wire_mw"])
        for item in nets:
            writer.writerow(list(item[:4]) + ["%.3f" % item[4], "%.1f" % item[5], "%.2f" % item[6], "%.2f" % item[7],
                                              "%.5f" % item[8], "%.5f" % item[9]])

    total = sum(item[8] for item in nets)
    wire = sum(item[9] for item in nets)
    long_wire = sum(item[9] for item in nets if item[5] >= LONG_UM)
    print("busy nets (at least %.2f toggles a cycle) driven by standard cells: %d, switching %.3f mW, "
          "wire part %.3f mW, wire part of nets of %.0f um or more %.3f mW" % (BUSY, len(nets), total, wire, LONG_UM, long_wire))
    print("by named kind (mW): nets, switching, wire part, wire part of long nets, mean length um")
    groups = collections.defaultdict(list)
    for item in nets:
        groups[item[3] or "other"].append(item)
    for label in [label for label, _ in NAMED_KINDS] + ["other"]:
        items = groups.get(label, [])
        if items:
            print("  %-22s %5d %7.3f %7.3f %7.3f %6.1f" % (
                label, len(items), sum(i[8] for i in items), sum(i[9] for i in items),
                sum(i[9] for i in items if i[5] >= LONG_UM), sum(i[5] for i in items) / len(items)))
    print("by unit (mW): nets, switching, wire part")
    by_unit = collections.defaultdict(list)
    for item in nets:
        by_unit[item[1]].append(item)
    for unit, items in sorted(by_unit.items(), key=lambda pair: -sum(i[8] for i in pair[1]))[:12]:
        print("  %-16s %5d %7.3f %7.3f" % (unit, len(items), sum(i[8] for i in items), sum(i[9] for i in items)))
    print("top nets: net, unit, kind, toggles a cycle, length um, wire fF, pin fF, switching uW")
    for item in nets[:12]:
        print("  %-34s %-12s %-34s %5.2f %6.1f %6.2f %6.2f %6.2f" % (
            item[0][:34], item[1], item[2][:34], item[4], item[5], item[6], item[7], item[8] * 1e3))

    # clock tree by level and leakage by threshold, in both runs
    for run in arguments.runs:
        rows = read_instances(run)
        leaf_power = upper_power = gate_power = 0.0
        for name in clock:
            row = rows.get(name)
            if row is None:
                continue
            dynamic = (row["internal_w"] + row["switching_w"]) * 1e3
            sinks = [sink for pin, net in netlist.pins[name].items() if pin in OUTPUT_PINS
                     for sink, _ in netlist.sinks.get(net, [])]
            if GATE.match(netlist.cell[name]):
                gate_power += dynamic
            elif sinks and all(sink not in clock for sink in sinks):
                leaf_power += dynamic
            else:
                upper_power += dynamic
        print("%s: clock tree leaf buffers and nets %.3f mW, upper levels %.3f mW, regional gates %.3f mW" % (
            os.path.basename(os.path.normpath(run)), leaf_power, upper_power, gate_power))
        leakage = collections.Counter()
        for name, row in rows.items():
            if MACRO.match(row["cell"]):
                continue
            flavour = row["cell"].rsplit("_", 1)[-1]
            leakage[flavour] += row["leakage_w"] * 1e3
        print("%s: leakage by threshold (mW) %s" % (os.path.basename(os.path.normpath(run)),
                                                   ", ".join("%s %.4f" % item for item in sorted(leakage.items()))))

        # what a swap would leave, from the mean leakage of the same master at the other threshold
        mean = collections.defaultdict(list)
        for row in rows.values():
            mean[row["cell"]].append(row["leakage_w"])
        mean = {cell: sum(values) / len(values) for cell, values in mean.items()}
        saved = collections.Counter()
        for row in rows.values():
            base, flavour = row["cell"].rsplit("_", 1)
            for target, sources in (("R", ("L", "SL")), ("L", ("SL",))):
                other = mean.get("%s_%s" % (base, target))
                if flavour in sources and other is not None:
                    saved[target] += max(row["leakage_w"] - other, 0.0) * 1e3
        print("%s: leakage saved if every LVT and SLVT cell went to RVT %.4f mW, if every SLVT cell went to LVT %.4f mW"
              % (os.path.basename(os.path.normpath(run)), saved["R"], saved["L"]))


if __name__ == "__main__":
    main()
