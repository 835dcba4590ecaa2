#!/usr/bin/env python3
"""Print the clock, IR drop and power figures of the integration notes from the project's reports."""

import argparse
import json
import re
import sys
import tomllib

REGIONAL_GATES = ("u_cg_engine0", "u_cg_engine1", "u_cg_banks", "u_cg_datapath", "u_cg_sequencer")
OTHER_BRANCHES = ("free-running branch", "clk_core, all branches", "clk_axi", "clk_cmd")
RAILS = ("VDD", "VSS")
CHAINS = 20
STANDARD_PARTS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")

# a long name can run into its value with one space between them
RESULT = re.compile(r"^(?P<name>.+?)\s+(?P<value>-?\d+\.\d+ to -?\d+\.\d+ ps|-?\d+\.\d+ ps)\s+"
                    r"(?P<limit><= \S+ ps)\s+(?P<status>PASS|FAIL)$")


class ReportError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError("%s: %s" % (path, error.strerror))


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise ReportError("%s: not JSON, %s" % (path, error))


def clock_report(path):
    results = {}
    parasitics = None
    closing = None
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        if line.startswith("parasitics:"):
            parasitics = line.split(":", 1)[1].strip()
            continue
        if line.startswith("clock report:"):
            closing = line
            continue
        match = RESULT.match(line)
        if not match:
            raise ReportError("%s: line not read: %s" % (path, line))
        if match.group("status") != "PASS":
            raise ReportError("%s: %s failed" % (path, match.group("name").strip()))
        results[match.group("name").strip()] = match.group("value").strip()
    if parasitics is None or not parasitics.startswith("extracted"):
        raise ReportError("%s: no extracted parasitics named" % path)
    if closing != "clock report: all passed":
        raise ReportError("%s: no closing line 'clock report: all passed'" % path)

    def find(prefix, suffix):
        for name, value in results.items():
            if name.startswith(prefix + " ") and name.endswith(suffix):
                return name, value
        raise ReportError("%s: no '%s ... %s' line" % (path, prefix, suffix))

    rows = []
    for branch in REGIONAL_GATES + OTHER_BRANCHES:
        gate = find(branch, "arrival at the gate")[1] if branch in REGIONAL_GATES else ""
        name, insertion = find(branch, "sinks")
        sinks = re.search(r"insertion, (\d+) sinks", name)
        skew = find(branch, "skew")[1]
        if not sinks or not re.match(r"^\d+\.\d to \d+\.\d ps$", insertion):
            raise ReportError("%s: insertion of %s not read: %s %s" % (path, branch, name, insertion))
        rows.append((branch, gate.replace(" ps", ""), sinks.group(1), insertion.replace(" ps", ""),
                     skew.replace(" ps", "")))
    return parasitics, rows


def ir_drop(report, limit_pct):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise ReportError("sign-off report: no passed ir check")
    figures = report.get("figures", {})
    if "ir_drop_mv" not in figures or "ir_drop_pct" not in figures:
        raise ReportError("sign-off report: no ir_drop_mv or ir_drop_pct figure")
    supply_mv = 100.0 * figures["ir_drop_mv"] / figures["ir_drop_pct"]
    rows = []
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == "drop/%s" % rail]
        if len(items) != 1:
            raise ReportError("sign-off report: no ir item drop/%s" % rail)
        match = re.match(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)", items[0]["text"])
        if not match:
            raise ReportError("sign-off report: ir item drop/%s not read: %s" % (rail, items[0]["text"]))
        drop_pct = float(match.group(1))
        if abs(float(match.group(2)) - limit_pct) > 1e-9:
            raise ReportError("sign-off report: ir limit %s %%, the limits file says %s %%" % (match.group(2), limit_pct))
        left_pct = limit_pct - drop_pct
        rows.append((rail, "%.2f" % drop_pct, "%.1f" % (drop_pct * supply_mv / 100), "%.2f" % left_pct,
                     "%.1f" % (left_pct * supply_mv / 100), match.group(4)))
    return supply_mv, rows


def power(report, name):
    figures = report.get("figures", {})
    missing = [key for key in ("power_mw", "macro_power_mw") + STANDARD_PARTS if key not in figures]
    if missing:
        raise ReportError("%s power: no %s figure" % (name, ", ".join(missing)))
    check = report.get("checks", {}).get("power", {})
    runs = [re.search(r"on the run (test=\w+)", item.get("text", "")) for item in check.get("items", [])
            if item.get("name") == "total"]
    if check.get("status") != "pass" or not runs or not runs[0]:
        raise ReportError("%s power: no passed power check with its run" % name)
    standard = sum(figures[key] for key in STANDARD_PARTS)
    return (runs[0].group(1), "%.2f" % figures["power_mw"], "%.2f" % figures["macro_power_mw"], "%.2f" % standard)


def macro_plan(configuration, netlist):
    try:
        planned = tomllib.loads(read_text(configuration))["power"]["macro_mw"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise ReportError("%s: no [power] macro_mw, %s" % (configuration, error))
    text = read_text(netlist)
    rows = []
    total = 0.0
    for master, milliwatts in planned.items():
        count = len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(master), text, re.M))
        if count == 0:
            raise ReportError("%s: no instance of %s" % (netlist, master))
        rows.append((master, str(count), "%.1f" % milliwatts, "%.1f" % (count * milliwatts)))
        total += count * milliwatts
    return total, rows


def scan_chains(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.startswith("chain "):
            continue
        match = re.match(r"^chain (\d+) (clk_\w+) (\d+)$", line)
        if not match:
            raise ReportError("%s: line not read: %s" % (path, line))
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index != len(rows):
            raise ReportError("%s: chain %d where chain %d was expected" % (path, index, len(rows)))
        rows.append((str(index), clock, str(length), "inverted" if length % 2 else "true"))
    if len(rows) != CHAINS:
        raise ReportError("%s: %d chains, %d expected" % (path, len(rows), CHAINS))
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
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off")
    parser.add_argument("--idle", required=True, help="report.json of the power run on the idle bench")
    parser.add_argument("--limits", required=True, help="the locked limits, for the IR drop limit")
    parser.add_argument("--configuration", required=True, help="the sign-off configuration, for the macro powers")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the macro counts")
    parser.add_argument("--scan-chains", required=True, help="the chain report of the scan step")
    arguments = parser.parse_args()

    try:
        parasitics, clock_rows = clock_report(arguments.clock_report)
        limits = tomllib.loads(read_text(arguments.limits))
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        signoff = read_json(arguments.signoff)
        if signoff.get("verdict") != "PASS":
            raise ReportError("%s: verdict %s, PASS expected" % (arguments.signoff, signoff.get("verdict")))
        supply_mv, ir_rows = ir_drop(signoff, limit_pct)
        power_rows = [power(signoff, "workload"), power(read_json(arguments.idle), "idle")]
        planned_mw, macro_rows = macro_plan(arguments.configuration, arguments.netlist)
        chain_rows = scan_chains(arguments.scan_chains)
    except (ReportError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("integration figures: FAIL, %s" % error)
        return 1

    print("clock report, parasitics %s" % parasitics)
    print(table(("branch", "gate (ps)", "sinks", "insertion (ps)", "skew (ps)"), clock_rows))
    print()
    print("static IR drop from the M9 pins, supply %.0f mV, limit %.0f %%" % (supply_mv, limit_pct))
    print(table(("rail", "drop (%)", "drop (mV)", "left (%)", "left (mV)", "worst at"), ir_rows))
    print()
    print("planned macro power, %.1f mW (%.1f mA)" % (planned_mw, planned_mw / supply_mv * 1000))
    print(table(("macro", "count", "each (mW)", "total (mW)"), macro_rows))
    print()
    print(table(("run", "total (mW)", "macros (mW)", "standard cells (mW)"), power_rows))
    print()
    print("scan chains, bit at scan_out against the bit at scan_in")
    print(table(("chain", "clock", "flops", "scan_out"), chain_rows))
    print()
    print("integration figures: read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
