#!/usr/bin/env python3
"""Frozen view checksums"""

import argparse
import hashlib
import os
import re
import struct
import sys

parser = argparse.ArgumentParser(description="Compare a level's views with the checksums its run record froze")
parser.add_argument("record", help="run record with a table of file and SHA-256 rows")
parser.add_argument("folder", help="level build folder the record's paths start from")
args = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Pair each file cell with the checksum cells after it
# A second checksum, where the table has one, is the content digest with the write dates
# left out.
with open(args.record) as handle:
    cells = re.findall(r"^\s*(?:\*\s+)?-\s+``([^`]+)``\s*$", handle.read(), re.M)
is_hash = [bool(re.fullmatch(r"[0-9a-f]{64}", cell)) for cell in cells]
frozen = []
for index, cell in enumerate(cells):
    if is_hash[index] or index + 1 >= len(cells) or not is_hash[index + 1]:
        continue
    content = cells[index + 2] if index + 2 < len(cells) and is_hash[index + 2] else None
    frozen.append((cell, cells[index + 1], content))
if not frozen:
    print(f"check_frozen: FAIL {args.record} lists no file with a SHA-256")
    sys.exit(1)


# Digest without the dates that every write stamps
# A GDS stream dates the library and each cell (BGNLIB, BGNSTR), and a SPEF file has a
# *DATE line. A rebuild from the same inputs differs from the frozen files only there.
def content_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gds"):
        offset = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack(">HH", data[offset:offset + 4])
            if length < 4:
                break
            digest.update(struct.pack(">H", record))
            if record not in (0x0102, 0x0502):
                digest.update(data[offset + 4:offset + length])
            offset += length
    elif path.endswith(".spef"):
        for line in data.splitlines(keepends=True):
            if not line.startswith(b"*DATE"):
                digest.update(line)
    else:
        digest.update(data)
    return digest.hexdigest()


failed = 0
for name, expected, content in frozen:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        print(f"check_frozen: FAIL {path} missing")
        failed += 1
        continue
    actual = sha256(path)
    if actual == expected:
        print(f"check_frozen: {name} matches")
    elif content is not None and content_digest(path) == content:
        print(f"check_frozen: {name} matches but for its write dates")
    else:
        print(f"check_frozen: FAIL {path} is {actual[:16]}..., frozen as {expected[:16]}...")
        failed += 1
if failed:
    print(f"check_frozen: FAIL, {failed} of {len(frozen)} views differ from {args.record}")
    sys.exit(1)
print(f"check_frozen: PASS, {len(frozen)} views as frozen in {args.record}")
