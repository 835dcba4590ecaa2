"""Register shares from the census and the bounds of leaf gating (lever 1) and new load conditions (lever 2)."""

import argparse
import collections
import csv
import os
import re
import statistics

from netlist import GATE, Netlist, fail, need, read_activity, read_instances

# registers that take a per-segment value at every edge (lever 2)
PER_SEGMENT = [
    ("coefficient stage", re.compile(r"^u_interp\d\.stage1_coefficient")),
    ("carried gain", re.compile(r"^(u_interp\d\.(stage\d_gain|out_gain)|u_gain\d\.in_gain)")),
    ("lane phase and gain", re.compile(r"^u_engine\d\.lane_(phase|gain)")),
]
# request capture and acknowledge registers, at which clk_axi and clk_core are balanced, stay ungated
UNGATED = re.compile(r"^u_regs\.(request|acknowledge)_")
GROUP_SIZE = 8
RUNS = ["workload", "idle"]


def read_counts(path):
    roots, registers = {}, {}
    for line in open(need(path)):
        fields = line.split()
        if fields[0] == "root":
            roots[fields[1]] = int(fields[2])
        elif fields[0] == "register":
            registers[int(fields[1])] = [int(value) for value in fields[2:]]
    if not registers or not roots:
        fail("no counts in %s" % path)
    return roots, registers


def clock_only_power(rows, activity, netlist):
    """Internal power of each flip-flop master where neither D nor QN moved in the window."""
    still = collections.defaultdict(list)
    for name, row in rows.items():
        if name in netlist.cell and netlist.is_register(name):
            if activity.get(name + ".QN", (1,))[0] == 0 and activity.get(name + ".D", (1,))[0] == 0:
                still[row["cell"]].append(row["internal_w"])
    power = {cell: statistics.median(values) for cell, values in still.items()}
    if "SDFHx1_ASAP7_75t_R" not in power:
        fail("no still scan flip-flop to measure the clock pin power")
    return power


def leaf_shares(rows, netlist):
    """Each clock sink's share of the power of the tree cell that drives its clock net."""
    share = {}
    for name, pins in netlist.pins.items():
        if not netlist.is_register(name) and not GATE.match(netlist.cell[name]):
            continue
        net = pins.get("CLK")
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] not in rows:
            continue
        row = rows[driver[0]]
        sinks = len(netlist.sinks.get(net, []))
        share[name] = (row["internal_w"] + row["switching_w"]) / max(sinks, 1)
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census", help="register table of the census")
    parser.add_argument("counts", nargs=2, help="edge counts of the workload and of the idle run")
    parser.add_argument("runs", nargs=2, help="sign-off folders of the workload and of the idle power run")
    parser.add_argument("output", help="prefix of the tables written")
    arguments = parser.parse_args()

    registers = list(csv.DictReader(open(need(arguments.census)), delimiter="\t"))
    counts = [read_counts(path) for path in arguments.counts]
    netlist = Netlist(os.path.join(arguments.runs[0], "layout", "final.v"))
    flops = {re.sub(r"\$_[A-Z0-9_]*$", "", name): name for name in netlist.cell if netlist.is_register(name)}

    # Load groups are the registers of one RTL name in one clock region whose load condition was
    # false at the same number of edges in both runs. The enable extraction slices some registers
    # bit by bit, each with a net of its own, so the nets can't group them. The coefficient store
    # takes a gate per 16-bit word.
    def group_of(register):
        index = int(register["index"])
        closed = tuple(counted[index][1] for roots, counted in counts)
        word = ()
        if register["unit"] == "u_coef_store":
            word = tuple(sorted({int(re.search(r"(\d+)\]$", bit).group(1)) // 16
                                 for bit in register["bits"].split()}))
        return (register["register"], register["region"], register["root"], closed, word)

    group_bits = collections.Counter()
    group_clocked = {}
    for register in registers:
        if register["enable_polarity"] != "":
            group_bits[group_of(register)] += int(register["width"])

    # shares by register bit, and the layout flip-flop of each bit
    bit_rows = []
    for register in registers:
        index = int(register["index"])
        gateable = register["enable_polarity"] != "" and not UNGATED.match(register["register"]) \
            and group_bits[group_of(register)] >= GROUP_SIZE
        segment = next((label for label, pattern in PER_SEGMENT if pattern.match(register["register"])), "")
        for bit in register["bits"].split():
            shares = []
            for roots, counted in counts:
                edges, closed, changes, words = counted[index]
                root = roots[register["root"]]
                width = int(register["width"])
                shares.append({
                    "clocked": edges / root if root else 0.0,
                    "closed": closed / edges if edges else 0.0,
                    "change": changes / (edges * width) if edges else 0.0,
                    "word": words / edges if edges else 0.0,
                })
            bit_rows.append((bit, register, gateable, segment, shares))
        if gateable:
            group_clocked[group_of(register)] = [share["clocked"] for share in shares]

    # sign-off power of each flip-flop and its share of the leaf clock net and buffer
    results = {}
    for run_index, run in enumerate(arguments.runs):
        rows = read_instances(run)
        activity = read_activity(run)
        clock_only = clock_only_power(rows, activity, netlist)
        leaf = leaf_shares(rows, netlist)
        results[run] = (rows, clock_only, leaf)

    # per unit: bits, gateable bits, shares (bit weighted), lever 1 and lever 2 savings
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    segment_table = collections.defaultdict(lambda: collections.defaultdict(float))
    free_running = collections.defaultdict(lambda: collections.defaultdict(float))
    matched = 0
    for bit, register, gateable, segment, shares in bit_rows:
        unit = register["unit"]
        flop = flops.get(bit)
        matched += flop is not None
        entry = table[unit]
        entry["bits"] += 1
        entry["gateable"] += gateable
        for run_index, run in enumerate(RUNS):
            share = shares[run_index]
            rows, clock_only, leaf = results[arguments.runs[run_index]]
            cell = netlist.cell[flop] if flop else "SDFHx1_ASAP7_75t_R"
            pin = clock_only.get(cell, clock_only["SDFHx1_ASAP7_75t_R"]) * share["clocked"]
            net = leaf.get(flop, 0.0) if flop else 0.0
            clock_power = (pin + net) * 1e3
            entry["clock_%s" % run] += clock_power
            entry["unclocked_%s" % run] += 1.0 - share["clocked"]
            entry["change_%s" % run] += share["change"]
            if gateable:
                entry["closed_%s" % run] += share["closed"]
                entry["lever1_%s" % run] += share["closed"] * clock_power
                if register["region"] == "" and register["root"] == "clk_core" and unit != "u_regs":
                    free = free_running[unit]
                    free["bits_%s" % run] += 1
                    free["closed_%s" % run] += share["closed"]
                    free["lever1_%s" % run] += share["closed"] * clock_power
            if segment:
                segment_entry = segment_table[segment]
                segment_entry["bits_%s" % run] += 1
                segment_entry["word_%s" % run] += share["word"]
                segment_entry["change_%s" % run] += share["change"]
                segment_entry["lever2_%s" % run] += (1.0 - share["word"]) * clock_power

    # leaf gates: one per load group of at least GROUP_SIZE bits, each with its own clock pin
    gates = len(group_clocked)
    segment_gates = {label: 0 for label, _ in PER_SEGMENT}
    for register in registers:
        label = next((label for label, pattern in PER_SEGMENT if pattern.match(register["register"])), "")
        if label:
            segment_gates[label] += int(register["width"]) / 16.0
    # A gate costs what an open regional gate draws inside, and a sink's share of a leaf net, at
    # the edges that its branch sees.
    rows, clock_only, leaf = results[arguments.runs[0]]
    gate_pin = statistics.median(rows[name]["internal_w"] for name in rows if GATE.match(rows[name]["cell"]))
    gate_net = statistics.median(leaf.values())
    gate_cost = {"workload": (gate_pin + gate_net) * 1e3}
    gates_cost = {run: gate_cost["workload"] * sum(clocked[index] for clocked in group_clocked.values())
                  for index, run in enumerate(RUNS)}
    gate_cost["idle"] = gate_cost["workload"]

    with open(arguments.output + ".tsv", "w", newline="") as output:
        writer = csv.writer(output, delimiter="\t")
        writer.writerow(["unit", "bits", "gateable_bits"] + ["%s_%s" % (name, run) for run in RUNS for name in
                        ("clock_pin_mw", "unclocked_share", "closed_share", "change_share", "lever1_mw")])
        for unit in sorted(table, key=lambda unit: -table[unit]["bits"]):
            entry = table[unit]
            values = []
            for run in RUNS:
                values += ["%.4f" % entry["clock_%s" % run], "%.3f" % (entry["unclocked_%s" % run] / entry["bits"]),
                           "%.3f" % (entry["closed_%s" % run] / entry["gateable"] if entry["gateable"] else 0.0),
                           "%.3f" % (entry["change_%s" % run] / entry["bits"]), "%.4f" % entry["lever1_%s" % run]]
            writer.writerow([unit, int(entry["bits"]), int(entry["gateable"])] + values)

    print("clock-only power of a still SDFHx1_ASAP7_75t_R at 1 GHz: %.3f uW (workload run), %.3f fJ a cycle" % (
        results[arguments.runs[0]][1]["SDFHx1_ASAP7_75t_R"] * 1e6, results[arguments.runs[0]][1]["SDFHx1_ASAP7_75t_R"] * 1e15 / 1e9))
    print("bits of the census %d, %d of them matched to a flip-flop of the layout" % (len(bit_rows), matched))
    print("%-15s %5s %5s | %-30s | %-30s" % ("", "", "", "workload", "idle"))
    print("%-15s %5s %5s | %7s %6s %6s %6s %7s | %7s %6s %6s %6s %7s" % (
        "unit", "bits", "gate", "pin mW", "off", "closed", "change", "lever1", "pin mW", "off", "closed", "change", "lever1"))
    totals = collections.defaultdict(float)
    for unit in sorted(table, key=lambda unit: -table[unit]["bits"]):
        entry = table[unit]
        line = "%-15s %5d %5d" % (unit, entry["bits"], entry["gateable"])
        for run in RUNS:
            line += " | %7.3f %6.3f %6.3f %6.3f %7.3f" % (
                entry["clock_%s" % run], entry["unclocked_%s" % run] / entry["bits"],
                entry["closed_%s" % run] / entry["gateable"] if entry["gateable"] else 0.0,
                entry["change_%s" % run] / entry["bits"], entry["lever1_%s" % run])
            totals["clock_%s" % run] += entry["clock_%s" % run]
            totals["lever1_%s" % run] += entry["lever1_%s" % run]
        print(line)
    print("leaf gates %d (load groups of %d bits or more), each %.4f mW when its branch is clocked "
          "(regional gate inside %.4f, leaf share %.4f)" % (gates, GROUP_SIZE, gate_cost["workload"], gate_pin * 1e3,
                                                            gate_net * 1e3))
    for run in RUNS:
        print("lever 1 %-8s clock pins %.3f mW, saved %.3f mW, less the gates %.3f mW: %.3f mW" % (
            run, totals["clock_%s" % run], totals["lever1_%s" % run], gates_cost[run],
            totals["lever1_%s" % run] - gates_cost[run]))
    print("free-running registers with a load condition outside u_regs:")
    for unit, free in sorted(free_running.items()):
        print("  %-15s %5d bits, closed %.3f / %.3f, saving %.4f mW at the workload, %.4f mW idle" % (
            unit, free["bits_workload"], free["closed_workload"] / max(free["bits_workload"], 1),
            free["closed_idle"] / max(free["bits_idle"], 1), free["lever1_workload"], free["lever1_idle"]))
    print("per-segment values copied at every edge (lever 2):")
    for label, _ in PER_SEGMENT:
        entry = segment_table[label]
        bits = entry["bits_workload"]
        if not bits:
            fail("no registers of the %s" % label)
        print("  %-20s %4d bits, word changes at %.3f of edges, bit changes %.3f; saving %.4f mW less %d gates: "
              "%.4f mW at the workload, %.4f mW idle" % (
                  label, bits, entry["word_workload"] / bits, entry["change_workload"] / bits, entry["lever2_workload"],
                  segment_gates[label], entry["lever2_workload"] - segment_gates[label] * gate_cost["workload"],
                  entry["lever2_idle"]))


if __name__ == "__main__":
    main()
