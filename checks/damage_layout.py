#!/usr/bin/env python3
"""Write a damaged copy of a DEF, so that the layout checks can be seen to fail."""

import argparse
import os
import re
import sys

BANK_MASTER = os.environ.get("BANK_MASTER", "fakeram_256x64")
# a level that places its banks in R180 turns one to another orientation
TURNED_ORIENTATION = os.environ.get("TURNED_ORIENTATION", "S")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)(.*)$")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(r"^%s\s" % name, line))
    end = next(i for i in range(start, len(lines)) if re.match(r"^END %s" % name, lines[i]))
    return start, end


def components(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if match:
            yield index, match


def rotate_bank(lines):
    for index, match in components(lines):
        if match.group(3) == BANK_MASTER:
            lines[index] = match.group(1) + match.group(4) + " " + match.group(5) + match.group(6) + TURNED_ORIENTATION + \
                match.group(8)
            return "bank %s turned to %s" % (match.group(2), DEF_ORIENTATIONS[TURNED_ORIENTATION])
    sys.exit("no bank macro found")


def cell_in_halo(lines):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines)).group(1))
    bank = next(match for index, match in components(lines) if match.group(3) == BANK_MASTER)
    x = int(bank.group(4)) - units
    y = int(bank.group(5)) + 10 * units
    for index, match in components(lines):
        if re.match(r"^(INV|BUF|NAND|NOR|AO|OA)", match.group(3)):
            lines[index] = match.group(1) + "%d %d" % (x, y) + match.group(6) + match.group(7) + match.group(8)
            return "cell %s moved 1 um beside %s" % (match.group(2), bank.group(2))
    sys.exit("no logic cell found")


def lift_wire(lines):
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        match = re.match(r"^(\s*(?:\+\s*)?(?:ROUTED|NEW)\s+)M[2-7](\s+\([^)]*\)\s+\([^)]*\).*)$", lines[index], re.S)
        if match:
            lines[index] = match.group(1) + "M8" + match.group(2)
            return "signal wire on line %d moved to M8" % (index + 1)
    sys.exit("no routed signal wire")


def move_gate(lines):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines)).group(1))
    die = next(re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", line) for line in lines
               if line.startswith("DIEAREA"))
    x = int(die.group(3)) - 10 * units
    y = int(die.group(4)) - 10 * units
    for index, match in components(lines):
        if match.group(2).startswith("u_cg_engine0."):
            lines[index] = match.group(1) + "%d %d" % (x, y) + match.group(6) + match.group(7) + match.group(8)
            return "gate %s moved to the north-east corner" % match.group(2)
    sys.exit("no u_cg_engine0 gate found")


def swap_pins(lines):
    start, end = section(lines, "PINS")
    text = "".join(lines[start + 1:end])
    pins = re.findall(r"(-\s+\S+\s+\+\s+NET.*?;)", text, re.S)
    dac = next(pin for pin in pins if re.match(r"-\s+dac_", pin))
    axi = next(pin for pin in pins if re.match(r"-\s+axi_", pin))
    place = re.compile(r"\+\s+LAYER.*?\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+\S+", re.S)
    dac_place = place.search(dac).group(0)
    axi_place = place.search(axi).group(0)
    text = text.replace(dac, place.sub(lambda _: axi_place, dac)).replace(axi, place.sub(lambda _: dac_place, axi))
    lines[start + 1:end] = [text]
    return "pins %s and %s swapped" % (dac.split()[1], axi.split()[1])


def stretch_die(lines):
    for index, line in enumerate(lines):
        match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x1, y1, x2, y2 = map(int, match.groups())
            x2 = x1 + int((x2 - x1) * 1.03)
            lines[index] = "DIEAREA ( %d %d ) ( %d %d ) ;\n" % (x1, y1, x2, y2)
            return "die made 3% wider"
    sys.exit("no DIEAREA")


def drop_blockages(lines):
    start, end = section(lines, "BLOCKAGES")
    del lines[start:end + 1]
    return "blockages removed"


def cut_chain(lines):
    start, end = section(lines, "NETS")
    flops = {match.group(2) for index, match in components(lines) if match.group(3).startswith("SDF")}
    seen = 0
    for index in range(start + 1, end):
        for match in re.finditer(r"\(\s*(\S+)\s+SI\s*\)", lines[index]):
            if match.group(1) in flops:
                seen += 1
                if seen == 10:
                    lines[index] = lines[index][:match.start()] + lines[index][match.end():]
                    return "SI of %s disconnected" % match.group(1)
    sys.exit("no scan input found to cut")


def chain_end(lines, chain):
    masters = {match.group(2): match.group(3) for index, match in components(lines)}
    start, end = section(lines, "NETS")
    nets = {}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", "".join(lines[start + 1:end]), re.S | re.M):
        nets[net.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2))
    driver_of = {}
    inputs_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "QN", "Q"):
                driver_of[name] = inst
            if pin in ("A", "B"):
                inputs_of.setdefault(inst, {})[pin] = name

    # back through buffers, inverters and the scan_out gate, whose other input is scan_en
    def flop_behind(net):
        inst = driver_of.get(net)
        while inst is not None and re.match(r"^(BUF|HB|INV|CKINV)", masters[inst]):
            inst = driver_of.get(inputs_of.get(inst, {}).get("A"))
        if inst is not None and masters[inst].startswith("AND2"):
            for pin in ("A", "B"):
                flop = flop_behind(inputs_of[inst][pin])
                if flop is not None:
                    return flop
            return None
        if inst is None or not masters[inst].startswith("SDF"):
            return None
        return inst

    net = next(name for name, pins in nets.items() if ("PIN", "scan_out[%d]" % chain) in pins)
    inst = flop_behind(net)
    if inst is None:
        sys.exit("no scan flop found at the end of chain %d" % chain)
    return inst, masters, nets


def sync_at_chain_end(lines):
    inst, masters, _ = chain_end(lines, 5)
    stage = next(name for name in masters if re.search(r"^u_rst_core\.stage", name))
    renamed = stage.split(".stage")[0] + ".stage_scan"
    pattern = re.compile(r"(?<=[\s(])%s(?=\s)" % re.escape(inst))
    for index in range(len(lines)):
        if inst in lines[index]:
            lines[index] = pattern.sub(renamed, lines[index])
    return "%s, last flop of chain 5, renamed %s" % (inst, renamed)


def foreign_clock(lines):
    inst, _, _ = chain_end(lines, 5)
    pin = re.compile(r"\(\s*%s\s+CLK\s*\)" % re.escape(inst))
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        lines[index] = pin.sub("", lines[index])
    for index in range(start + 1, end):
        if "( PIN clk_cmd )" in lines[index]:
            lines[index] = lines[index].replace("( PIN clk_cmd )", "( PIN clk_cmd ) ( %s CLK )" % inst)
            return "%s, last flop of chain 5, clocked from clk_cmd" % inst
    sys.exit("no clk_cmd net")


def rename_unit(lines):
    # the mixer's cells under a name that no unit claims, in components and nets alike
    renamed = 0
    for index, line in enumerate(lines):
        if "u_mix." in line:
            lines[index] = line.replace("u_mix.", "u_lost.")
            renamed += 1
    if not renamed:
        sys.exit("no mixer cell found")
    return "%d lines of u_mix renamed to u_lost" % renamed


DAMAGE = {
    "orientation": rotate_bank,
    "halo": cell_in_halo,
    "pins": swap_pins,
    "aspect": stretch_die,
    "blockages": drop_blockages,
    "chain": cut_chain,
    "gate": move_gate,
    "wire": lift_wire,
    "sync": sync_at_chain_end,
    "domain": foreign_clock,
    "unit": rename_unit,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        lines = handle.readlines()
    print(arguments.damage + ": " + DAMAGE[arguments.damage](lines))
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
