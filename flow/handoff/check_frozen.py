#!/usr/bin/env python3
"""Frozen view checksums"""

import argparse
import hashlib
import os
import re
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


# Pair each file cell with the checksum cell below it
with open(args.record) as handle:
    cells = re.findall(r"^\s*(?:\*\s+)?-\s+``([^`]+)``\s*$", handle.read(), re.M)
frozen = [(cells[index], cells[index + 1]) for index in range(len(cells) - 1)
          if re.fullmatch(r"[0-9a-f]{64}", cells[index + 1]) and not re.fullmatch(r"[0-9a-f]{64}", cells[index])]
if not frozen:
    print(f"check_frozen: FAIL {args.record} lists no file with a SHA-256")
    sys.exit(1)

failed = 0
for name, expected in frozen:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        print(f"check_frozen: FAIL {path} missing")
        failed += 1
        continue
    actual = sha256(path)
    if actual != expected:
        print(f"check_frozen: FAIL {path} is {actual[:16]}..., frozen as {expected[:16]}...")
        failed += 1
    else:
        print(f"check_frozen: {name} matches")
if failed:
    print(f"check_frozen: FAIL, {failed} of {len(frozen)} views differ from {args.record}")
    sys.exit(1)
print(f"check_frozen: PASS, {len(frozen)} views as frozen in {args.record}")
