#!/usr/bin/env python3
"""A copy of a GDS file with one coordinate of its first boundary or path moved
by one database unit, for the test of make check-eco-layouts.

    bad_gds.py IN OUT
"""
import sys

XY = 0x1003


def main():
    source, target = sys.argv[1:3]
    data = bytearray(open(source, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length = (data[offset] << 8) | data[offset + 1]
        kind = (data[offset + 2] << 8) | data[offset + 3]
        if length < 4:
            break
        if kind == XY and length >= 12:
            position = offset + 7  # lowest byte of the first x
            data[position] ^= 1
            open(target, "wb").write(data)
            print(f"bad_gds: moved the first XY point at byte {offset} of {source} by one unit, in {target}")
            return 0
        offset += length
    print(f"bad_gds: no XY record in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
