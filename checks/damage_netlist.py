#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain link cut, so that the shift check can be seen to fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--link", type=int, default=10, help="which SI pin of the file, counted from 1")
    parser.add_argument("--skip", help="nets whose SI pins are not counted, as a regular expression")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    links = list(re.finditer(r"\.SI\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", text))
    if arguments.skip:
        links = [link for link in links if not re.search(arguments.skip, link.group(1))]
    if len(links) < arguments.link:
        sys.exit("%s has %d SI pins, fewer than %d" % (arguments.source, len(links), arguments.link))
    link = links[arguments.link - 1]
    print("SI pin %d (from %s) tied low" % (arguments.link, link.group(1).strip()))
    with open(arguments.target, "w") as handle:
        handle.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
