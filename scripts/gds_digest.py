#!/usr/bin/env python3
"""SHA-256 of a GDSII stream without its dates.

A GDS file records when its library and each of its cells were written (the BGNLIB and BGNSTR
records), so two builds of the same layout differ in their checksums. This digest reads the
stream record by record and hashes every record with those dates set to zero: two files have the
same digest when they hold the same records in the same order.

Usage: gds_digest.py FILE [FILE ...]; prints "DIGEST  FILE  RECORDS" for each file. Exits 2 if a
file cannot be read as a GDSII stream (a short record, a bad length, or no ENDLIB record).
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"short record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} runs past the end or is too short")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}, 28 expected")
            record = record[:4] + bytes(24)
        sha.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    # padding after ENDLIB must be zeros
    if any(data[offset:]):
        raise ValueError(f"non-zero bytes after ENDLIB at byte {offset}")
    return sha.hexdigest(), records


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: cannot read {path}: {error}")
            status = 2
            continue
        print(f"{value}  {path}  {records}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
