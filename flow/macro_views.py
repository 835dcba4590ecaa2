#!/usr/bin/env python3
"""Copy a macro's Liberty view without its power groups."""

import re
import sys


def strip_power(text):
    out = []
    position = 0
    pattern = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if match is None:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced group at offset %d" % match.start())
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
    stripped = "".join(out)
    stripped = re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", stripped, flags=re.M)
    return stripped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_views.py KIT.lib OUT.lib")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    stripped = strip_power(text)
    if re.search(r"internal_power|^\s*cell_leakage_power\s*:", stripped, flags=re.M):
        sys.exit("power groups left in %s" % sys.argv[2])
    if stripped.count("{") != stripped.count("}") or "cell(" not in stripped.replace(" ", ""):
        sys.exit("%s is not a whole library" % sys.argv[2])
    with open(sys.argv[2], "w") as handle:
        handle.write(stripped)


if __name__ == "__main__":
    main()
