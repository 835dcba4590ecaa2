#!/usr/bin/env python3
"""Compare the size and pins of an abstract with those of a reference abstract."""

import argparse
import decimal
import sys

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    size = None
    pins = {}
    name = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if name is None:
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = tuple(decimal.Decimal(value) for value in (words[1], words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                name = words[1]
                if name in pins:
                    raise LefError(f"{where}: pin {name} a second time")
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif words[0] == "OBS":
                break
            continue
        pin = pins[name]
        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                pin["shapes"].add((layer,) + tuple(decimal.Decimal(value) for value in words[1:]))
            elif words == ["END"]:
                in_port = False
            else:
                raise LefError(f"{where}: cannot read '{line.strip()}' in the port of {name}")
        elif words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "SHAPE":
            continue
        elif words == ["PORT"]:
            in_port, layer = True, None
        elif words == ["END", name]:
            name = None
        else:
            raise LefError(f"{where}: cannot read '{line.strip()}' in pin {name}")
    if name is not None:
        raise LefError(f"{path}: pin {name} has no END")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if not pins:
        raise LefError(f"{path}: no pin")
    return size, pins


def shape_text(shape):
    layer, *box = shape
    return f"{layer} {' '.join(str(value) for value in box)}"


def result(name, value, reference, ok):
    print(f"{name:24s} {value:24s} {reference:24s} {'PASS' if ok else 'FAIL'}")
    return ok


def differences(wanted, found):
    problems = {name: ["missing"] for name in set(wanted) - set(found)}
    problems.update({name: ["not in the reference"] for name in set(found) - set(wanted)})
    for name in set(wanted) & set(found):
        old, new = wanted[name], found[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                problems.setdefault(name, []).append(f"{field} {new[field]}, reference {old[field]}")
        for shape in sorted(new["shapes"] - old["shapes"]):
            problems.setdefault(name, []).append(f"shape {shape_text(shape)} not in the reference")
        for shape in sorted(old["shapes"] - new["shapes"]):
            problems.setdefault(name, []).append(f"reference shape {shape_text(shape)} missing")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose size and pins must stay")
    parser.add_argument("abstract")
    arguments = parser.parse_args()

    try:
        reference_size, reference_pins = read_pins(arguments.reference)
        size, pins = read_pins(arguments.abstract)
    except LefError as error:
        print(f"pin check: {error}: FAIL")
        return 1

    passed = result("size (um)", " x ".join(map(str, size)), " x ".join(map(str, reference_size)),
                    size == reference_size)

    # signal and supply pins, each by name
    for kind in ("signal", "supply"):
        wanted = {name: pin for name, pin in reference_pins.items() if (pin["use"] in SUPPLY_USES) == (kind == "supply")}
        found = {name: pin for name, pin in pins.items() if (pin["use"] in SUPPLY_USES) == (kind == "supply")}
        problems = differences(wanted, found)
        equal = len(set(wanted) & set(found) - set(problems))
        passed &= result(f"{kind} pins equal", f"{equal} of {len(wanted)}", f"{len(wanted)}, {len(found)} here",
                         bool(wanted) and not problems)
        lines = [f"{name} {problem}" for name in sorted(problems) for problem in problems[name]]
        for line in lines[:10]:
            print(f"    {line}")
        if len(lines) > 10:
            print(f"    ... {len(lines) - 10} more")

    print(f"pin check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
