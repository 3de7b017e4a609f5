#!/usr/bin/env python3
# ----------------------------------------------------------------
# layout_digest.py  content digests of a level's released files
# ----------------------------------------------------------------
"""Print one line per file: a SHA-256 digest and the path.

A GDS stream stamps its library and every structure with the time it
was written, so its digest is taken with those dates set to zero. Every
other file is digested as it is."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


status = 0
for path in sys.argv[1:]:
    try:
        print(f"{file_digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"layout_digest.py: {error}", file=sys.stderr)
        status = 1
sys.exit(status)
