"""MD5 of a GDS stream with its creation and modification dates set to zero

A stream written twice from one database differs only in the dates of its
library and structure headers, so this digest tells a rebuilt layout from a
changed one.
"""

import argparse
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB and BGNSTR: 12 two-byte date fields
ENDLIB = 0x0400


def content_md5(path):
    digest = hashlib.md5()
    data = open(path, "rb").read()
    header = struct.Struct(">HH")
    position = 0
    copied = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"{path}: no end of library")
        length, kind = header.unpack_from(data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record at byte {position} has length {length}")
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: date record at byte {position} has length {length}")
            digest.update(data[copied:position + 4])
            digest.update(bytes(24))
            copied = position + 28
        position += length
        if kind == ENDLIB:
            break
    digest.update(data[copied:position])
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            print(f"{content_md5(path)} {path}")
        except (OSError, ValueError) as error:
            print(f"gds_dates: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
