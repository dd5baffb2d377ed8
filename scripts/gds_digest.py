#!/usr/bin/env python3
"""Digest of a GDS file's content, without the dates that it was written on.

A GDS stream carries the time of writing in each library and structure
header (BGNLIB and BGNSTR), so two writes of the same layout differ in those
bytes alone. This prints the MD5 digest of the stream with those dates set
to zero, followed by the file's name, in the form of md5sum. A file that
ends inside a record, or holds a record shorter than its header, is refused.
"""
import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATES = 24  # two dates of six 16-bit fields


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    size = len(data)
    offset = 0
    headers = 0
    while offset < size:
        if offset + 4 > size:
            raise ValueError(f"{path}: the stream ends inside a record header at byte {offset}")
        length = (data[offset] << 8) | data[offset + 1]
        kind = (data[offset + 2] << 8) | data[offset + 3]
        if length == 0:
            # padding after the library's end
            if kind != 0 or any(data[offset:]):
                raise ValueError(f"{path}: a record of length 0 at byte {offset}")
            break
        if length < 4 or offset + length > size:
            raise ValueError(f"{path}: a record of length {length} at byte {offset} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"{path}: a header record of length {length} at byte {offset}")
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            headers += 1
        offset += length
    if headers == 0:
        raise ValueError(f"{path}: no library header, not a GDS stream")
    return hashlib.md5(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
