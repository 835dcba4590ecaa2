#!/usr/bin/env python3
"""Hold buffers of a layout DEF, in all, driving a scan input and on the scan links."""

import argparse
import re
import sys

HOLD_PREFIX = "hold"
SCAN_FLOP = re.compile(r"SDF")
# Repair rebuffers with inverter pairs as well, so inverters are followed like buffers.
BUFFER = re.compile(r"(BUF|HB|INV)")
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"
SCAN_INPUT = "SI"
SCAN_OUTPUT = "QN"


class LayoutError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def connections(tokens, net):
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise LayoutError("net %s: unparsed connection near '%s'" % (net, " ".join(tokens[index:index + 4])))
        pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
    return pins


def read_layout(path):
    masters = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    head_done = False

    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError("%s: %s" % (path, error.strerror))

    with handle:
        for number, text in enumerate(handle, 1):
            tokens = text.split()
            if section is None:
                if tokens[:1] in (["COMPONENTS"], ["NETS"]):
                    section = tokens[0]
                    if section in declared:
                        raise LayoutError("line %d: a second %s section" % (number, section))
                    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                        raise LayoutError("line %d: unparsed %s header" % (number, section))
                    declared[section] = [int(tokens[1]), 0]
                continue

            if not statement:
                if tokens == ["END", section]:
                    section = None
                    continue
                if not tokens:
                    continue
                if tokens[0] != "-":
                    raise LayoutError("line %d: unparsed %s statement '%s'" % (number, section, text.strip()[:80]))
                declared[section][1] += 1
                head_done = False

            # routing of a net is skipped once its connections are read
            if section == "NETS" and head_done:
                if tokens and tokens[-1] == ";":
                    statement = []
                continue
            statement.extend(tokens)
            if section == "NETS" and ("+" in tokens or ";" in tokens):
                if len(statement) < 2:
                    raise LayoutError("line %d: net without a name" % number)
                net = unescape(statement[1])
                if net in nets:
                    raise LayoutError("line %d: net %s given twice" % (number, net))
                nets[net] = connections(statement[2:], net)
                head_done = True
            if not (tokens and tokens[-1] == ";"):
                continue

            if section == "COMPONENTS":
                if len(statement) < 4 or statement[3] not in ("+", ";"):
                    raise LayoutError("line %d: unparsed component '%s'" % (number, " ".join(statement)[:80]))
                name = unescape(statement[1])
                if name in masters:
                    raise LayoutError("line %d: component %s given twice" % (number, name))
                masters[name] = statement[2]
            statement = []

    if section is not None:
        raise LayoutError("%s section without its END" % section)
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise LayoutError("no %s section" % name)
        count, found = declared[name]
        if count != found:
            raise LayoutError("%s declares %d statements and holds %d" % (name, count, found))
    return masters, nets


def count_buffers(masters, nets):
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    buffers = {name for name, master in masters.items() if BUFFER.match(master)}
    holds = {name for name in masters if name.startswith(HOLD_PREFIX)}

    driving = set()
    for hold in holds:
        net = net_of.get((hold, BUFFER_OUTPUT))
        if net and any(pin == SCAN_INPUT and name in scan_flops for name, pin in nets[net]):
            driving.add(hold)

    # Walk the buffers from each flop's scan output to every scan input it reaches, keeping
    # the buffers passed on the way.
    links = []
    for flop in sorted(scan_flops):
        start = net_of.get((flop, SCAN_OUTPUT))
        if start is None:
            continue
        pending = [(start, ())]
        seen = {start}
        while pending:
            net, path = pending.pop()
            for name, pin in nets[net]:
                if pin == SCAN_INPUT and name in scan_flops:
                    links.append((flop, name, path))
                elif pin == BUFFER_INPUT and name in buffers:
                    following = net_of.get((name, BUFFER_OUTPUT))
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append((following, path + (name,)))

    # chain heads, traced back through buffers to a port
    fed = {sink for _, sink, _ in links}
    from_ports = 0
    port_holds = set()
    for flop in scan_flops - fed:
        net = net_of.get((flop, SCAN_INPUT))
        path = []
        while net is not None:
            driver = [name for name, pin in nets[net] if pin == BUFFER_OUTPUT and name in buffers]
            if len(driver) != 1 or driver[0] in path:
                break
            path.append(driver[0])
            net = net_of.get((driver[0], BUFFER_INPUT))
        if net is not None and any(name == "PIN" for name, _ in nets[net]):
            from_ports += 1
            port_holds.update(name for name in path if name in holds)

    return {
        "scan_flops": len(scan_flops),
        "unfed": len(scan_flops - fed),
        "from_ports": from_ports,
        "links": len(links),
        "held_links": sum(1 for _, _, path in links if any(name in holds for name in path)),
        "all": len(holds),
        "scan_input": len(driving),
        "scan_link": sum(sum(1 for name in set(path) if name in holds) for _, _, path in links),
        "port_holds": len(port_holds),
    }


def line(name, value, limit, status):
    print("%-44s %-14s %-10s %s" % (name, value, limit, status))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout DEF with its COMPONENTS and NETS")
    parser.add_argument("--all-max", type=int, metavar="N", help="limit on all hold buffers")
    parser.add_argument("--scan-input-max", type=int, metavar="N",
                        help="limit on hold buffers that drive the scan input of a flop")
    parser.add_argument("--scan-link-max", type=int, metavar="N",
                        help="limit on hold buffers on the links between scan flops")
    arguments = parser.parse_args()

    try:
        masters, nets = read_layout(arguments.layout)
    except LayoutError as error:
        line("read layout", str(error), "readable", "FAIL")
        return 1
    counts = count_buffers(masters, nets)

    if counts["scan_flops"] == 0:
        line("scan flops", 0, "> 0", "FAIL")
        return 1
    line("scan flops", counts["scan_flops"], "", "INFO")
    line("scan inputs not fed from a scan flop", counts["unfed"], "", "INFO")
    line("scan inputs fed from a port", counts["from_ports"], "", "INFO")
    line("hold buffers from a port to a scan input", counts["port_holds"], "", "INFO")
    line("scan links", counts["links"], "", "INFO")
    line("scan links with a hold buffer", counts["held_links"], "", "INFO")

    status = 0
    for key, name, limit in (("all", "hold buffers", arguments.all_max),
                             ("scan_input", "hold buffers driving a scan input", arguments.scan_input_max),
                             ("scan_link", "hold buffers on scan links", arguments.scan_link_max)):
        if limit is None:
            line(name, counts[key], "", "INFO")
            continue
        ok = counts[key] <= limit
        line(name, counts[key], "<= %d" % limit, "PASS" if ok else "FAIL")
        status = status or (0 if ok else 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
