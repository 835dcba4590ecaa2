"""Flat gate-level netlist, Liberty pin data and sign-off power tables of a layout."""

import csv
import gzip
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ["clk_core", "clk_axi", "clk_cmd"]
SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    sys.exit("trial: %s" % message)


def need(path):
    if not os.path.exists(path):
        fail("no %s" % path)
    return path


class Netlist:
    def __init__(self, path):
        self.cell = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = {}
        text = open(need(path)).read()
        body = text[text.find(");") + 2:]
        pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for match in pattern.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            self.cell[name] = cell
            pins = {}
            for pin, net in pin_pattern.findall(connections):
                net = net.strip().lstrip("\\")
                pins[pin] = net
                if pin in OUTPUT_PINS or (MACRO.match(cell) and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        if not self.cell:
            fail("no cells in %s" % path)

    def is_register(self, name):
        return SEQUENTIAL.match(self.cell[name]) is not None

    def clock_cells(self):
        """Buffers, inverters and gates from the clock ports to the clock pins of registers and macros."""
        found = set()
        nets = list(CLOCK_PORTS)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, []):
                cell = self.cell[name]
                through = TREE_CELL.match(cell) or (GATE.match(cell) and pin == "CLK")
                if not through or name in found:
                    continue
                found.add(name)
                nets.extend(net for pin, net in self.pins[name].items() if pin in OUTPUT_PINS)
        return found


def unit_of(name):
    top = name.split(".", 1)[0]
    return top if "." in name and top.startswith("u_") else None


def read_instances(folder):
    rows = {}
    with open(need(os.path.join(folder, "power", "instances.tsv"))) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["instance"]] = row
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
    if not rows:
        fail("no instances in %s" % folder)
    return rows


def read_figures(folder):
    return json.load(open(need(os.path.join(folder, "report.json"))))["figures"]


def read_activity(folder):
    """Toggle rate (per s) and duty of each pin or port, as the power check annotated them."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need(os.path.join(folder, "activity", "activity.tcl"))) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no activity in %s" % folder)
    return activity


def liberty_files(folder):
    """The standard-cell Liberty files that the power check read, from its own script."""
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        fail("no Liberty list in the power script of %s" % folder)
    return [path for path in re.findall(r'"([^"]+)"', match.group(1)) if not MACRO.match(os.path.basename(path))
            and "macro" not in os.path.basename(path)]


def read_liberty(paths):
    """Input pin capacitance (fF) of every pin, and the clock pin energy tables of the flops."""
    capacitance = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(need(path), "rt") as lines:
            for line in lines:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", stripped)
                if match and cell and pin:
                    capacitance.setdefault((cell, pin), float(match.group(1)))
    return capacitance
