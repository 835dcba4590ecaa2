"""Register census of the RTL: load conditions, clocks and value changes counted per clock edge."""

import argparse
import csv
import json
import re
import sys

FLOP_PORTS = {
    "$dff": (),
    "$dffe": ("EN",),
    "$sdff": ("SRST",),
    "$sdffe": ("EN", "SRST"),
    "$sdffce": ("EN", "SRST"),
    "$adff": (),
    "$adffe": ("EN",),
}
GATE = "ICGx4_ASAP7_75t_R"


def parameter(cell, name, default=1):
    value = cell["parameters"].get(name)
    return default if value is None else int(value, 2)


def bit_name(name, index, width):
    return "%s[%d]" % (name, index) if width > 1 else name


def prepare(arguments):
    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    netnames = module["netnames"]

    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name
    # Each bit takes the name of the flip-flop that synthesis made of it in the layout, else a
    # name inside a unit, else a wire of the top.
    flops = set(open(arguments.flops).read().split()) if arguments.flops else set()
    names = {}
    for name, net in netnames.items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append(bit_name(name, index, len(net["bits"])))
    public = {bit: min(candidates, key=lambda name: (name not in flops, "." not in name, name))
              for bit, candidates in names.items()}

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            gates[cell["connections"]["GCLK"][0]] = (name, cell["connections"]["CLK"][0])

    unknown = sorted({cell["type"] for cell in cells.values()
                      if re.match(r"^\$(.*dff|.*latch|sr$)", cell["type"]) and cell["type"] not in FLOP_PORTS})
    if unknown:
        sys.exit("census: register kinds not handled: %s" % ", ".join(unknown))

    rows = []
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind not in FLOP_PORTS:
            continue
        connections = cell["connections"]
        index = len(rows)
        clock = connections["CLK"][0]
        region = ""
        while clock in gates:
            region, clock = gates[clock][0], gates[clock][1]
        root = ports.get(clock)
        if root is None:
            sys.exit("census: register %s has no clock port at the root of its clock" % name)
        output = connections["Q"]
        bits = [public.get(bit, "%s[%d]" % (name, index)) for index, bit in enumerate(output)]
        label = re.sub(r"\[\d+\]$", "", bits[0])
        for port in ("CLK", "Q") + FLOP_PORTS[kind]:
            netnames["trial_%s_%d" % (port.lower(), index)] = {
                "hide_name": 0, "bits": connections[port], "attributes": {"keep": "1"}}
        rows.append({
            "index": index,
            "register": label,
            "unit": label.split(".", 1)[0] if "." in label else "top",
            "width": len(output),
            "kind": kind,
            "root": root,
            "region": region,
            "clock_polarity": parameter(cell, "CLK_POLARITY"),
            "enable_polarity": parameter(cell, "EN_POLARITY") if "EN" in FLOP_PORTS[kind] else "",
            "reset_polarity": parameter(cell, "SRST_POLARITY") if "SRST" in FLOP_PORTS[kind] else "",
            "enable": "%s %s" % (connections.get("EN", ["-"])[0], connections.get("SRST", ["-"])[0]),
            "bits": " ".join(bits),
        })

    json.dump(design, open(arguments.output, "w"))
    with open(arguments.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    print("census: %d registers, %d bits" % (len(rows), sum(row["width"] for row in rows)))


def load_condition(row):
    """The enable that a leaf gate would need: the load condition, or the synchronous reset."""
    index = row["index"]
    terms = []
    if row["enable_polarity"] == "":
        return "1'b1"
    if row["enable_polarity"] != "":
        terms.append("(trial_en_%s == 1'b%s)" % (index, row["enable_polarity"]))
    if row["kind"] == "$sdffe":
        terms.append("(trial_srst_%s == 1'b%s)" % (index, row["reset_polarity"]))
    return " || ".join(terms)


def instrument(arguments):
    rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
    text = open(arguments.verilog).read()
    start = text.find("module %s(" % arguments.top)
    if start < 0:
        sys.exit("census: no module %s in %s" % (arguments.top, arguments.verilog))
    end = text.find("endmodule", start)
    count = len(rows)
    roots = sorted({row["root"] for row in rows})

    lines = ["", "  // register census", "  real trial_from, trial_to;", "  string trial_counts;",
             "  longint trial_edges [%d];" % count, "  longint trial_closed [%d];" % count,
             "  longint trial_bits [%d];" % count, "  longint trial_words [%d];" % count,
             "  longint trial_root [%d];" % len(roots), "",
             "  initial begin",
             "    if (!$value$plusargs(\"trial_from_ns=%f\", trial_from)) trial_from = 0.0;",
             "    if (!$value$plusargs(\"trial_to_ns=%f\", trial_to)) trial_to = 0.0;",
             "    if (!$value$plusargs(\"trial_counts=%s\", trial_counts)) trial_counts = \"counts.txt\";",
             "  end", ""]
    for index, root in enumerate(roots):
        lines.append("  always @(posedge %s) if ($realtime >= trial_from && $realtime < trial_to) "
                     "trial_root[%d] += 1;" % (root, index))
    for row in rows:
        index = row["index"]
        edge = "posedge" if row["clock_polarity"] == "1" else "negedge"
        lines += [
            "  logic [%d:0] trial_last_%s;" % (int(row["width"]) - 1, index),
            "  always @(%s trial_clk_%s) begin" % (edge, index),
            "    if ($realtime >= trial_from && $realtime < trial_to) begin",
            "      trial_edges[%s] += 1;" % index,
            "      if (!(%s)) trial_closed[%s] += 1;" % (load_condition(row), index),
            "      trial_bits[%s] += $countones(trial_q_%s ^ trial_last_%s);" % (index, index, index),
            "      if (trial_q_%s != trial_last_%s) trial_words[%s] += 1;" % (index, index, index),
            "    end",
            "    trial_last_%s = trial_q_%s;" % (index, index),
            "  end"]
    lines += ["", "  final begin", "    automatic int file = $fopen(trial_counts, \"w\");"]
    for index, root in enumerate(roots):
        lines.append("    $fwrite(file, \"root %s %%0d\\n\", trial_root[%d]);" % (root, index))
    lines += ["    for (int index = 0; index < %d; index++)" % count,
              "      $fwrite(file, \"register %0d %0d %0d %0d %0d\\n\", index, trial_edges[index], "
              "trial_closed[index], trial_bits[index], trial_words[index]);",
              "    $fclose(file);", "  end", ""]
    open(arguments.output, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("output")
    step.add_argument("table")
    step.add_argument("--flops", help="flip-flop instances of the layout, one a line")
    step.add_argument("--top", default="shiraz_awg")
    step = steps.add_parser("instrument")
    step.add_argument("verilog")
    step.add_argument("table")
    step.add_argument("output")
    step.add_argument("--top", default="shiraz_awg")
    arguments = parser.parse_args()
    prepare(arguments) if arguments.step == "prepare" else instrument(arguments)


if __name__ == "__main__":
    main()
