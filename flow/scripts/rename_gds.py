#!/usr/bin/env python3
# ============================================================================
# rename_gds.py   GDS copy with its top cell renamed
# ============================================================================

import argparse
import struct
import sys

STRNAME = 0x06
SNAME = 0x12
ASCII = 0x06


def name_record(record_type, name):
    # A string record is padded to an even length with one NUL.
    data = name.encode("ascii")
    if len(data) % 2:
        data += b"\0"
    return struct.pack(">HBB", len(data) + 4, record_type, ASCII) + data


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one cell renamed.")
    parser.add_argument("source", help="GDS file to read")
    parser.add_argument("output", help="GDS file to write")
    parser.add_argument("--cell", required=True, help="current name of the top cell")
    parser.add_argument("--name", required=True, help="new name of the top cell")
    arguments = parser.parse_args()

    with open(arguments.source, "rb") as stream:
        data = stream.read()

    # Every record is copied as it is, except the structure name and the
    # references of the renamed cell.
    pieces = []
    structures = set()
    renamed = 0
    references = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"rename_gds: {arguments.source} ends inside a record header at byte {position}")
        length, record_type, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"rename_gds: {arguments.source} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if record_type in (STRNAME, SNAME):
            name = record[4:].rstrip(b"\0").decode("ascii", "replace")
            if record_type == STRNAME:
                structures.add(name)
            if name == arguments.cell:
                record = name_record(record_type, arguments.name)
                if record_type == STRNAME:
                    renamed += 1
                else:
                    references += 1
        pieces.append(record)
        position += length

    if renamed != 1:
        sys.exit(f"rename_gds: {arguments.source} defines {arguments.cell} {renamed} times, not once")
    if arguments.name in structures:
        sys.exit(f"rename_gds: {arguments.source} already defines a cell {arguments.name}")
    with open(arguments.output, "wb") as stream:
        stream.write(b"".join(pieces))
    print(f"rename_gds: {arguments.cell} renamed {arguments.name} in {arguments.output}, "
          f"{len(structures)} cells, {references} references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
