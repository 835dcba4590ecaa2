#!/usr/bin/env python3
"""Write or compare the record of the release 1.0 layout that the ECO starts from.

usage: start_check.py record|compare RECORD VERSIONS_RECORD VERSIONS_NOW KIND=FILE ...
"""
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import digest as gds_digest


def file_digest(kind, path):
    if not os.path.isfile(path):
        raise SystemExit(f'start: {path} is not there')
    if kind == 'gds':
        return gds_digest(path)
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def read_record(path):
    entries = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f'start: {path}: unparsed line: {line.rstrip()}')
        entries[fields[0]] = (fields[1], fields[2])
    return entries


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ('record', 'compare'):
        raise SystemExit(__doc__.strip())
    action, record, versions_record, versions_now = sys.argv[1:5]
    files = []
    for argument in sys.argv[5:]:
        kind, _, path = argument.partition('=')
        files.append((kind, path))
    versions = open(versions_now).read()

    if action == 'record':
        with open(versions_record, 'w') as out:
            out.write('# versions of the tools that built release 1.0 for the ECO start, written by make eco-start-record\n')
            out.write(versions)
        with open(record, 'w') as out:
            out.write('# release 1.0 layout that the release 1.1 ECO starts from, written by make eco-start-record\n')
            out.write('# (eco/start_check.py); the GDS digest is taken with the header dates set to zero\n')
            out.write(f'# tool versions: {os.path.basename(versions_record)} in the tools folder, '
                      f'sha256 {hashlib.sha256(versions.encode()).hexdigest()}\n')
            for kind, path in files:
                out.write(f'{kind} {file_digest(kind, path)} {path}\n')
        return

    failed = 0
    recorded_versions = ''.join(line for line in open(versions_record) if not line.startswith('#'))
    if recorded_versions != versions:
        print('start: the tool versions differ from those that built release 1.0: FAIL')
        failed += 1
    entries = read_record(record)
    for kind, path in files:
        if kind not in entries:
            raise SystemExit(f'start: {record} has no {kind} digest')
        expected = entries[kind][0]
        found = file_digest(kind, path)
        verdict = 'PASS' if found == expected else 'FAIL'
        if found != expected:
            failed += 1
        print(f'start: {kind:4s} {path} {found[:16]} recorded {expected[:16]} {verdict}')
    missing = set(entries) - {kind for kind, _ in files}
    if missing:
        raise SystemExit(f'start: recorded but not compared: {" ".join(sorted(missing))}')
    if failed:
        raise SystemExit('start: the layout is not release 1.0, so the ECO stops: FAIL')
    print('start: release 1.0: PASS')


main()
