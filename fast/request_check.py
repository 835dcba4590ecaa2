import re
import sys

report_path, log_path, relation_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
failures = 0


def result(name, ok, detail):
    global failures
    print(f"{name:<20} {'PASS' if ok else 'FAIL'}  {detail}")
    if not ok:
        failures += 1


try:
    report = open(report_path).read()
except OSError as error:
    report = ""
    print(f"{report_path}: {error.strerror}")

# launch and capture edges of the first path in the report
start = re.search(r"^Startpoint: (\S+)\s*\n\s*\(rising edge-triggered flip-flop clocked by (\S+)\)", report, re.M)
end = re.search(r"^Endpoint: (\S+)\s*\n\s*\(rising edge-triggered flip-flop clocked by (\S+)\)", report, re.M)
edges = {clock: float(time) for time, clock in re.findall(r"\s(-?[\d.]+)\s+clock (\S+) \(rise edge\)", report)}
found = bool(start and end and "request_toggle" in start.group(1)
             and start.group(2) == "clk_axi" and end.group(2) == "clk_core"
             and "clk_axi" in edges and "clk_core" in edges and "slack" in report)
result("report", found,
       f"{start.group(1)} (clk_axi) to {end.group(1)} (clk_core)" if found
       else f"{report_path} holds no clk_axi to clk_core path from the request toggle")

if found:
    relation = edges["clk_core"] - edges["clk_axi"]
    result("setup relation", abs(relation - relation_ps) < 0.05,
           f"{relation:.1f} ps from the clk_axi edge at {edges['clk_axi']:.1f} ps, {relation_ps:.1f} ps expected")
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", report, re.M)
    if slack:
        print(f"{'slack':<20} {slack.group(1)} ps ({slack.group(2)})")

# A rounded pair of periods leaves the timer without a common period, and it then pairs
# whichever edges come nearest, which only its warning tells.
warnings = [line.strip() for line in report.splitlines() if re.search(r"no common period", line, re.I)]
try:
    warnings += [line.strip() for line in open(log_path) if re.search(r"no common period", line, re.I)]
    result("common period", not warnings, "; ".join(sorted(set(warnings))) or "no warning about a common period")
except OSError as error:
    result("common period", False, f"{log_path}: {error.strerror}")

sys.exit(1 if failures else 0)
