#!/usr/bin/env python3
"""Judge a clock report of checks/clock_report.tcl against a skew target tighter than its own.

The clock report judges clk_core skew against the requirements' 80 ps. A release with a target
of its own (release 3.1: 75 ps) passes the report through this check, which reads the skew of
one label (by default clk_core over all its branches), judges it against --max, and prints, for
every label with an insertion line, the spread of its late arrivals (latest less earliest
insertion), which the skew derivation of the specification uses.

A report without the label's skew line, or with a line of the label that cannot be read, fails.
"""
import argparse
import re
import sys

INSERTION = re.compile(r"^(?P<label>.+?) insertion, (?P<sinks>\d+) sinks(?:, \d+ untimed)?\s+"
                       r"(?P<low>-?[\d.]+) to (?P<high>-?[\d.]+) ps\s")
SKEW = re.compile(r"^(?P<label>.+?) skew\s+(?P<value>-?[\d.]+) ps\s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="output of checks/clock_report.tcl")
    parser.add_argument("--max", type=float, required=True, help="skew target in ps")
    parser.add_argument("--label", default="clk_core, all branches",
                        help="label of the report whose skew is judged")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"skew target: cannot read the report: {error}: FAIL")
        return 1

    skew = None
    unread = 0
    spreads = []
    for line in lines:
        match = INSERTION.match(line)
        if match:
            spreads.append((match["label"], float(match["high"]) - float(match["low"])))
            continue
        match = SKEW.match(line)
        if match and match["label"] == args.label:
            skew = float(match["value"])
            continue
        if line.startswith(args.label + " ") and ("skew" in line or "insertion" in line):
            print(f"unread line of {args.label}: {line}")
            unread += 1

    for label, spread in spreads:
        print(f"{label + ' spread of late arrivals':<44} {spread:.1f} ps")
    if unread or skew is None:
        print(f"{args.label + ' skew, release target':<44} {'not found':<26} "
              f"{'<= %g ps' % args.max:<12} FAIL")
        return 1
    ok = skew <= args.max
    print(f"{args.label + ' skew, release target':<44} {'%.1f ps' % skew:<26} "
          f"{'<= %g ps' % args.max:<12} {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
