#!/usr/bin/env python3
"""Compare the abstract of release 1.1 with release 1.0's: every line outside the obstructions
must be equal (size, pins, their shapes, layers and order); the obstructions, which carry the
routed wires, are counted by layer.

usage: lef_compare.py RELEASE_1_0.lef RELEASE_1_1.lef
"""
import collections
import hashlib
import re
import sys


def split(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise SystemExit(f'lef: {error}')
    outside, obstructions = [], collections.defaultdict(set)
    layer = None
    inside = False
    for line in lines:
        text = line.strip()
        if text == 'OBS':
            inside = True
            continue
        if inside:
            if text == 'END':
                inside = False
                continue
            match = re.match(r'LAYER\s+(\S+)', text)
            if match:
                layer = match.group(1)
                continue
            if text.startswith('RECT') or text.startswith('POLYGON'):
                obstructions[layer].add(text)
                continue
            raise SystemExit(f'lef: {path}: unparsed line in the obstructions: {text}')
        if text.startswith('#'):
            continue
        outside.append(line)
    if not any(line.strip().startswith('PIN ') for line in outside):
        raise SystemExit(f'lef: {path} has no pin')
    return outside, obstructions


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    old_path, new_path = sys.argv[1:]
    old, old_obstructions = split(old_path)
    new, new_obstructions = split(new_path)

    same_digest = hashlib.sha256(open(old_path, 'rb').read()).digest() == \
        hashlib.sha256(open(new_path, 'rb').read()).digest()
    print(f'LEF digest                    {"equal" if same_digest else "differs"}')
    for layer in sorted(set(old_obstructions) | set(new_obstructions), key=str):
        gone = len(old_obstructions[layer] - new_obstructions[layer])
        added = len(new_obstructions[layer] - old_obstructions[layer])
        if gone or added:
            print(f'obstructions on {layer:12s}  {gone} shapes gone, {added} new')

    differences = [(number, a, b) for number, (a, b) in enumerate(zip(old, new), 1) if a != b]
    if len(old) != len(new):
        differences.append((min(len(old), len(new)) + 1, f'{len(old)} lines', f'{len(new)} lines'))
    pins = sum(1 for line in new if line.strip().startswith('PIN '))
    if differences:
        for number, a, b in differences[:5]:
            print(f'  line {number} outside the obstructions: {a.strip()} -> {b.strip()}')
        print(f'size, pins and shapes outside the obstructions: {len(differences)} differences: FAIL')
        return 1
    print(f'size, pins and shapes outside the obstructions: equal, {pins} pins: PASS')
    return 0


sys.exit(main())
