#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
import re
import sys

LIMIT_PCT = 28.0

# taps, fill and decap carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        yield match.group(1)


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
    except OSError as error:
        print("%-32s %-26s %-12s FAIL" % ("read design", error.strerror, "readable"))
        return 1

    if arguments.design.endswith(".def"):
        masters = def_masters(text)
        if masters is None:
            print("%-32s %-26s %-12s FAIL" % ("COMPONENTS section", "missing", "present"))
            return 1
    else:
        masters = list(verilog_masters(text))

    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print("%-32s %-26s %-12s FAIL" % ("standard cells", "none found", "some"))
        return 1

    share = 100.0 * counts["SL"] / total
    ok = share <= LIMIT_PCT
    print("%-32s %-26s %-12s %s" % ("SLVT share of standard cells", "%.2f %% (%d of %d)" % (share, counts["SL"], total),
                                    "<= %.0f %%" % LIMIT_PCT, "PASS" if ok else "FAIL"))
    print("    RVT %d, LVT %d, SLVT %d" % (counts["R"], counts["L"], counts["SL"]))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
