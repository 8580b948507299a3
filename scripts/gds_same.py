#!/usr/bin/env python3
"""Compare two GDSII files record by record.

The dates in the library and structure headers (BGNLIB, BGNSTR) record when
a file was written, so they are left out of the comparison; every other
record, names, layers, coordinates and properties included, must be equal
byte for byte. Prints "GDS SAME" and exits 0, or names the first record that
differs and exits 1. A file that ends inside a record is an error (exit 2).

usage: gds_same.py A.gds B.gds
"""
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    """Yield (offset, record type, payload) for every record of a GDS file."""
    with open(path, 'rb') as f:
        data = f.read()
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f'{path}: truncated header at byte {pos}')
        length = int.from_bytes(data[pos:pos + 2], 'big')
        if length < 4 or pos + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {pos}')
        rtype = data[pos + 2]
        yield pos, rtype, data[pos + 4:pos + length] if rtype not in (BGNLIB, BGNSTR) else b''
        pos += length
        if rtype == ENDLIB:
            # anything after ENDLIB is padding
            return


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    a_path, b_path = sys.argv[1:]
    count = 0
    try:
        a_iter, b_iter = records(a_path), records(b_path)
        while True:
            a = next(a_iter, None)
            b = next(b_iter, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                short = a_path if a is None else b_path
                print(f'GDS DIFFERENT: {short} ends after {count} records')
                return 1
            if a[1] != b[1] or a[2] != b[2]:
                print(f'GDS DIFFERENT: record {count} (type 0x{a[1]:02x} at byte {a[0]}, '
                      f'type 0x{b[1]:02x} at byte {b[0]})')
                return 1
            count += 1
    except ValueError as error:
        print(f'GDS ERROR: {error}')
        return 2
    if count == 0:
        print('GDS ERROR: no records read')
        return 2
    print(f'GDS SAME: {count} records equal, header dates left out')
    return 0


if __name__ == '__main__':
    sys.exit(main())
