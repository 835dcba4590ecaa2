#!/usr/bin/env python3
"""Write LVT and SLVT cell modules that stand on the kit's RVT simulation models."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(match.group(3)):
                for name in names.split(","):
                    directions[name.strip()] = direction
            cells[match.group(1)] = [(port, directions.get(port)) for port in ports]

    if not cells:
        sys.exit("no cell models in " + " ".join(arguments.models))
    with open(arguments.output, "w") as handle:
        for base, ports in sorted(cells.items()):
            for flavor in ("L", "SL"):
                names = ", ".join(port for port, _ in ports)
                handle.write("module %s_ASAP7_75t_%s (%s);\n" % (base, flavor, names))
                for port, direction in ports:
                    if direction is None:
                        sys.exit("%s_ASAP7_75t_R: no direction for %s" % (base, port))
                    handle.write("  %s %s;\n" % (direction, port))
                if ports:
                    connections = ", ".join(".%s(%s)" % (port, port) for port, _ in ports)
                    handle.write("  %s_ASAP7_75t_R model (%s);\n" % (base, connections))
                handle.write("endmodule\n\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
