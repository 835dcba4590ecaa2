#!/usr/bin/env python3
"""Sort the trial's failing setup endpoints by unit and cause."""
import csv
import re
import sys


def unit_of(name):
    if "/" not in name and "." not in name:
        return "port"
    match = re.match(r"(u_[a-z_]+?)\d*\.", name)
    return match.group(1) if match else "top"


def cause_of(row):
    cells = int(row["cells"])
    cell_ps = float(row["cell_ps"])
    wire_ps = float(row["wire_ps"])
    if row["macro"] == "1":
        return "macro access"
    if int(row["fanout"]) >= 24:
        return "fanout"
    if wire_ps > 0.25 * (cell_ps + wire_ps) or float(row["span_um"]) > 80.0:
        return "wire"
    return "logic depth"


def main(path, allow_none):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "slack" not in reader.fieldnames:
            sys.exit("trial: %s has no endpoint table" % path)
        rows = list(reader)
    if not rows:
        if allow_none:
            print("total 0 failing endpoints")
            return
        sys.exit("trial: no failing endpoint in %s" % path)
    classes = {}
    for row in rows:
        key = (unit_of(row["start"]), unit_of(row["end"]), cause_of(row))
        classes.setdefault(key, []).append(row)
    print("%-16s %-16s %-13s %5s %8s %8s  worst path" % ("from", "to", "cause", "ends", "worst", "tns"))
    for key, members in sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        tns = sum(float(r["slack"]) for r in members)
        print("%-16s %-16s %-13s %5d %8.1f %8.0f  %s -> %s (%s cells, %s ps wire, fanout %s, %s um)" % (
            *key, len(members), float(worst["slack"]), tns, worst["start"], worst["end"], worst["cells"],
            worst["wire_ps"], worst["fanout"], worst["span_um"]))
    print("total %d failing endpoints, worst %.1f ps" % (len(rows), min(float(r["slack"]) for r in rows)))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    allow_none = "--allow-none" in arguments
    paths = [argument for argument in arguments if argument != "--allow-none"]
    if len(paths) != 1:
        sys.exit("usage: trial_classes.py [--allow-none] TRIAL.tsv")
    main(paths[0], allow_none)
