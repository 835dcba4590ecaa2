#!/usr/bin/env python3
import json
import re
import sys

USAGE = """usage: handoff_timing.py endpoints REPORT MODE CORNER OUTPUT
       handoff_timing.py judge [--untimed gated|none] REPORT MODE CORNER RESULTS LOG"""

RESET_PORTS = ("rst_core_n", "rst_axi_n", "rst_cmd_n")
TOLERANCE_PS = 2.0
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SIDES = {"setup": "max", "recovery": "max", "output_setup": "max",
         "hold": "min", "removal": "min", "output_hold": "min"}

# The kit's Liberty has timing groups from output ports, which the timer skips. clk_core and
# clk_cmd have no common period, and only the bounded crossings join them.
ACCEPTED_WARNINGS = {"1212", "1010"}

# Release 1.0 holds scan_en at its port in shift, so the endpoints behind the clock gates are
# untimed there and are accepted as a class of their own (gated). From release 1.1 the shift
# constants leave the gates passing their clocks, and no untimed endpoint is accepted (none).
UNTIMED_CLASSES = ("gated", "none")


def signoff_items(report, mode, corner):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        kind, item_mode, item_corner = item["name"].split("/")
        if item_mode != mode or item_corner != corner or kind not in SIDES:
            continue
        match = re.match(r"^(-?[\d.]+) ns \(at least [-\d.]+\), (.+) to (\S+)$", item["text"])
        if not match:
            raise SystemExit(f"cannot read the sign-off item {item['name']}: {item['text']}")
        items[kind] = (float(match.group(1)) * 1000.0, match.group(3))
    if not items:
        raise SystemExit(f"the sign-off report has no slack items for {mode} at {corner}")
    return items


def read_results(path):
    worst = {}
    endpoints = {}
    untimed = []
    no_delay = []
    counts = {}
    ended = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "worst" and len(words) == 5:
            worst[words[1]] = (float(words[2]), words[3], words[4])
        elif words[0] == "endpoint" and len(words) == 4 and words[2] != "missing":
            endpoints[words[1]] = (float(words[2]), words[3], "")
        elif words[0] == "endpoint" and len(words) == 5 and words[2] == "none":
            endpoints[words[1]] = (None, words[3], words[4])
        elif words[0] == "untimed" and words[1] in ("clock", "launch") and len(words) == 4:
            untimed.append(words[1:])
        elif words[0] == "untimed" and words[1] == "other" and len(words) == 3:
            untimed.append(words[1:])
        elif words[0] == "no_delay" and len(words) == 2:
            no_delay.append(words[1])
        elif words[0] in ("unconstrained", "listed", "held_gates", "missing") and len(words) == 2:
            counts[words[0]] = int(words[1])
        elif words == ["end"]:
            ended = True
        else:
            raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    if not ended or "setup" not in worst or "hold" not in worst or "listed" not in counts or "missing" not in counts:
        raise SystemExit(f"{path}: the session ended early")
    if counts["missing"] != len(no_delay):
        raise SystemExit(f"{path}: {counts['missing']} ports without a delay counted, {len(no_delay)} read")
    return worst, endpoints, untimed, counts, no_delay


def warnings_of(log):
    found = []
    for line in open(log):
        match = re.match(r"^Warning:? ?(\d+)?", line)
        if line.startswith("Error") or (match and match.group(1) not in ACCEPTED_WARNINGS):
            found.append(line.strip())
    return found


def endpoints(report_path, mode, side, output):
    items = signoff_items(json.load(open(report_path)), mode, SIGNOFF_CORNER[side])
    with open(output, "w") as out:
        for kind, (slack, name) in sorted(items.items()):
            out.write(f"{kind} {SIDES[kind]} {{{name}}}\n")


def judge(report_path, mode, side, results, log, untimed_class="gated"):
    if untimed_class not in UNTIMED_CLASSES:
        raise SystemExit(f"unknown class of untimed endpoints '{untimed_class}', not one of {', '.join(UNTIMED_CLASSES)}")
    gated_allowed = mode == "shift" and untimed_class == "gated"
    report = json.load(open(report_path))
    corner = SIGNOFF_CORNER[side]
    figures = report["figures"]
    items = signoff_items(report, mode, corner)
    worst, ends, untimed, counts, no_delay = read_results(results)
    gated = [words for words in untimed if words[0] in ("clock", "launch")]
    failures = []

    print(f"{mode} {corner}")
    for name, figure in (("setup", "setup_slack"), ("hold", "hold_slack")):
        key = f"{figure}_{mode}_{corner}_ns"
        if key not in figures:
            raise SystemExit(f"the sign-off report has no figure {key}")
        signed = figures[key] * 1000.0
        alone, start, end = worst[name]
        difference = alone - signed
        kinds = [kind for kind in items if SIDES[kind] == ("max" if name == "setup" else "min")]
        worst_kind = min(kinds, key=lambda kind: items[kind][0])
        signed_end = items[worst_kind][1]
        if abs(difference) <= TOLERANCE_PS:
            verdict = "within 2 ps"
        elif gated_allowed and difference > 0 and ends.get(worst_kind, (0, "", ""))[2] in ("clock", "launch"):
            verdict = f"explained, the sign-off's worst endpoint {signed_end} is untimed here"
        else:
            verdict = "MISS"
            failures.append(f"{name} differs by {difference:+.1f} ps")
        print(f"  worst {name:5} sign-off {signed:8.1f} ps  stand-alone {alone:8.1f} ps  "
              f"difference {difference:+5.1f} ps  {verdict}")
        print(f"    stand-alone worst path {start} to {end}")

    for kind, (signed, name) in sorted(items.items()):
        alone, _, reason = ends.get(kind, (None, name, "missing"))
        if alone is None:
            if gated_allowed and reason in ("clock", "launch"):
                why = "its clock" if reason == "clock" else "every register that launches into it"
                print(f"  {kind:12} sign-off {signed:8.1f} ps  untimed here, {why} is behind a held clock gate  {name}")
                continue
            failures.append(f"{kind} endpoint {name} has no slack")
            print(f"  {kind:12} {name}: no slack  MISS")
            continue
        difference = alone - signed
        verdict = "within 2 ps" if abs(difference) <= TOLERANCE_PS else "MISS"
        if verdict == "MISS":
            failures.append(f"{kind} at {name} differs by {difference:+.1f} ps")
        print(f"  {kind:12} sign-off {signed:8.1f} ps  stand-alone {alone:8.1f} ps  {verdict}  {name}")

    other = [words[1] for words in untimed if words[0] == "other"]
    listed = counts["listed"]
    total = counts.get("unconstrained", 0)
    if total != listed or len(untimed) != listed:
        failures.append(f"{total} unconstrained endpoints counted, {listed} listed, {len(untimed)} read")
    if gated and not gated_allowed:
        failures.append(f"{len(gated)} endpoints behind held clock gates in {mode}")
    if counts.get("held_gates", 0) and not gated_allowed:
        failures.append(f"{counts['held_gates']} clock gates with their test enable held at 1 in {mode}")
    if other:
        failures.append(f"{len(other)} unconstrained endpoints outside the explained class")
        for name in other[:20]:
            print(f"    unconstrained: {name}")
    clocked = sum(1 for words in gated if words[0] == "clock")
    print(f"  unconstrained endpoints outside the explained class: {len(other)}")
    print(f"  untimed behind the {counts.get('held_gates', 0)} clock gates held open by scan_en: "
          f"{clocked} clocked behind a gate, {len(gated) - clocked} launched only from behind one")

    # The reset inputs carry a bounded delay to their synchronizers in place of a port delay.
    unbounded = [port for port in no_delay if port not in RESET_PORTS]
    if unbounded:
        failures.append(f"{len(unbounded)} ports without a port delay: {' '.join(unbounded[:10])}")
    print(f"  ports without a port delay: {len(no_delay)} ({' '.join(no_delay)}), "
          f"outside the bounded reset inputs: {len(unbounded)}")

    warnings = warnings_of(log)
    for line in warnings[:20]:
        print(f"    {line}")
    if warnings:
        failures.append(f"{len(warnings)} warnings or errors in the session")
    print(f"  warnings outside the accepted ones: {len(warnings)}")

    if failures:
        print(f"{mode} {corner}: FAIL ({'; '.join(failures)})")
        return 1
    print(f"{mode} {corner}: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "endpoints":
        endpoints(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "judge":
        sys.exit(judge(*sys.argv[2:]))
    elif len(sys.argv) == 9 and sys.argv[1] == "judge" and sys.argv[2] == "--untimed":
        sys.exit(judge(*sys.argv[4:], untimed_class=sys.argv[3]))
    else:
        raise SystemExit(USAGE)
