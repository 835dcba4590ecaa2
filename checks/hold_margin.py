#!/usr/bin/env python3
"""Worst func hold slack of a sign-off report at the fast and the slow corner."""

import argparse
import json
import math
import os
import sys

FIGURES = (("FF", "hold_slack_func_FF_ns", "fast_min"), ("SS", "hold_slack_func_SS_ns", "slow_min"))
ENDPOINT_REPORTS = (os.path.join("timing", "func", "FF", "sta.tsv"), os.path.join("timing", "func", "FF", "hold.rpt"))


class ReportError(Exception):
    pass


def read_figures(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise ReportError("%s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ReportError("%s: not JSON (%s)" % (path, error))
    figures = data.get("figures") if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        raise ReportError("%s: no figures" % path)
    return figures


def slack_ps(figures, key):
    if key not in figures:
        raise ReportError("no %s figure" % key)
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError("%s is %r, not a number" % (key, value))
    return value * 1e3


# worst hold endpoint from the sign-off's own tables
def from_table(path):
    worst = None
    with open(path) as handle:
        for text in handle:
            fields = text.rstrip("\n").split("\t")
            if len(fields) == 7 and fields[:2] == ["slack", "min"]:
                slack = float(fields[4])
                if worst is None or slack < worst[0]:
                    worst = (slack, fields[5])
    return worst


def from_path_report(path):
    worst = None
    endpoint = None
    with open(path) as handle:
        for text in handle:
            if text.startswith("Endpoint: "):
                endpoint = text.split()[1]
            elif text.rstrip().endswith(")") and " slack (" in text and endpoint:
                slack = float(text.split()[0])
                if worst is None or slack < worst[0]:
                    worst = (slack, endpoint)
    return worst


def worst_endpoint(folder):
    for name, reader in zip(ENDPOINT_REPORTS, (from_table, from_path_report)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        try:
            worst = reader(path)
        except (OSError, ValueError):
            continue
        if worst is not None:
            return worst, name
    return None, None


def line(name, value, limit, status):
    print("%-44s %-14s %-10s %s" % (name, value, limit, status))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--fast-min", type=float, required=True, metavar="PS",
                        help="least worst func hold slack at FF")
    parser.add_argument("--slow-min", type=float, default=0.0, metavar="PS",
                        help="least worst func hold slack at SS")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.report)
    except ReportError as error:
        line("read sign-off report", str(error), "readable", "FAIL")
        return 1

    status = 0
    for corner, key, option in FIGURES:
        limit = getattr(arguments, option)
        try:
            slack = slack_ps(figures, key)
        except ReportError as error:
            line("worst func hold slack, %s" % corner, str(error), ">= %g ps" % limit, "FAIL")
            status = 1
            continue
        ok = round(slack, 6) >= limit
        line("worst func hold slack, %s" % corner, "%+.2f ps" % slack, ">= %g ps" % limit, "PASS" if ok else "FAIL")
        status = status or (0 if ok else 1)

    # the endpoint is information only, so a report without it does not fail the check
    worst, source = worst_endpoint(os.path.dirname(os.path.abspath(arguments.report)))
    if worst is None:
        print("worst func hold endpoint at FF: no timing report of the sign-off beside %s" % arguments.report)
    else:
        print("worst func hold endpoint at FF: %s (%+.2f ps, %s)" % (worst[1], worst[0] * 1e3, source))
    return status


if __name__ == "__main__":
    sys.exit(main())
