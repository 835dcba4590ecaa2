#!/usr/bin/env python3
"""Standard-cell idle power against the power of the sustained workload."""

import argparse
import json
import re
import sys

LIMIT_PCT = 15.0

# Macros and pads are taken out of the idle figure: report_power gives them rows of their own, and
# the sign-off figures give macro_power_mw and pad_power_mw. What remains is the sequential,
# combinational and clock power of the standard cells, clock gates and tree buffers included.
# The target divides by the whole power of the workload. The standard cells' share of it is
# judged as well, because the macros' power is an estimate and only makes the ratio smaller.
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")


class ReportError(Exception):
    pass


def from_report_power(text):
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows[match.group(1)] = float(match.group(5))
    missing = [group for group in STANDARD_GROUPS + OTHER_GROUPS + ("Total",) if group not in rows]
    if missing:
        raise ReportError("no %s row" % ", ".join(missing))
    standard = sum(rows[group] for group in STANDARD_GROUPS)
    rest = rows["Total"] - rows["Macro"] - rows["Pad"]
    if abs(standard - rest) > 0.02 * max(rows["Total"], 1e-12):
        raise ReportError("groups add to %.4g W, the total less macros and pads to %.4g W" % (standard, rest))
    return standard * 1e3, rows["Total"] * 1e3


def find_figures(data):
    if isinstance(data, dict):
        if "power_mw" in data:
            return data
        for value in data.values():
            found = find_figures(value)
            if found is not None:
                return found
    return None


def from_figures(data):
    figures = find_figures(data)
    if figures is None:
        raise ReportError("no power_mw figure")
    total = float(figures["power_mw"])
    parts = ["%s_power_mw" % group.lower() for group in STANDARD_GROUPS]
    if all(part in figures for part in parts):
        return sum(float(figures[part]) for part in parts), total
    missing = [key for key in ("macro_power_mw", "pad_power_mw") if key not in figures]
    if missing:
        raise ReportError("no %s figure" % ", ".join(missing))
    return total - float(figures["macro_power_mw"]) - float(figures["pad_power_mw"]), total


def standard_power(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(error.strerror)
    try:
        data = json.loads(text)
    except ValueError:
        return from_report_power(text)
    return from_figures(data)


def line(name, value, limit, status):
    print("%-44s %-14s %-10s %s" % (name, value, limit, status))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle", help="power of the idle run: report_power text or report.json")
    parser.add_argument("workload", help="power of the sustained workload run, in the same forms")
    parser.add_argument("--standard-max", type=float, metavar="MW",
                        help="limit on the idle standard-cell power itself, beside the share")
    arguments = parser.parse_args()

    figures = {}
    for name in ("idle", "workload"):
        try:
            figures[name] = standard_power(getattr(arguments, name))
        except ReportError as error:
            line("read %s power" % name, str(error), "readable", "FAIL")
            return 1
        line("%s standard-cell power" % name, "%.4f mW" % figures[name][0], "", "INFO")
        line("%s power" % name, "%.4f mW" % figures[name][1], "", "INFO")

    idle = figures["idle"][0]
    status = 0
    for name, workload in (("whole", figures["workload"][1]), ("standard-cell", figures["workload"][0])):
        if workload <= 0.0:
            line("workload %s power" % name, "%.4f mW" % workload, "> 0", "FAIL")
            return 1
        share = 100.0 * idle / workload
        ok = share <= LIMIT_PCT
        line("idle share of %s workload power" % name, "%.2f %%" % share, "<= %.0f %%" % LIMIT_PCT,
             "PASS" if ok else "FAIL")
        status = status or (0 if ok else 1)
    if arguments.standard_max is not None:
        ok = idle <= arguments.standard_max
        line("idle standard-cell power", "%.4f mW" % idle, "<= %.2f mW" % arguments.standard_max,
             "PASS" if ok else "FAIL")
        status = status or (0 if ok else 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
