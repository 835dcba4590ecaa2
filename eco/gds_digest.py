#!/usr/bin/env python3
"""sha256 of a GDS file with the dates of its library and cell headers set to zero"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f'{path}: record header cut short at byte {position}')
        length, record = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {position}')
        # BGNLIB and BGNSTR carry two dates of six 16-bit fields each
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f'{path}: date record of {length} bytes at byte {position}')
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == 0x04:
            break
    else:
        raise SystemExit(f'{path}: no ENDLIB record')
    return hashlib.sha256(bytes(data[:position])).hexdigest()


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit('usage: gds_digest.py FILE.gds')
    print(digest(sys.argv[1]))
