"""Digest of a GDS stream with its dates cleared."""

import argparse
import hashlib
import struct
import sys

# Records that carry modification and access dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    hasher = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        records += 1
        position += length
        if kind == 0x0400:
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return hasher.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: {error}")
            sys.exit(1)
        print(f"{value}  {path}  ({records} records, dates cleared)")


if __name__ == "__main__":
    main()
