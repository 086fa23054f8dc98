#!/usr/bin/env python3
"""Stage runner with content stamps"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Hash what the stage reads
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    inputs = {path: file_digest(path) for path in sorted(set(args.inputs))}
    record = {"command": command, "inputs": inputs}

    # Skip when nothing changed and every output is there
    previous = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = json.load(handle)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if previous == record and outputs_present:
        print(f"{args.name}: up to date")
        return 0

    # Say why the stage runs
    if previous is None:
        reason = "no stamp"
    elif not outputs_present:
        reason = "output missing"
    else:
        changed = [path for path in inputs if previous["inputs"].get(path) != inputs[path]]
        if previous["command"] != command:
            changed.append("settings")
        shown = ", ".join(changed[:3]) + (f" and {len(changed) - 3} more" if len(changed) > 3 else "")
        reason = "changed " + shown if changed else "inputs removed"
    print(f"{args.name}: running ({reason})", flush=True)

    # Run with the log kept beside the outputs
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    start = time.time()
    with open(args.log, "w", buffering=1) as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if os.environ.get("VERBOSE") == "1":
                sys.stdout.write(line)
        status = process.wait()
    minutes = (time.time() - start) / 60

    # Stamp only a complete run
    lost = [path for path in args.outputs if not os.path.isfile(path)]
    if status != 0 or lost:
        print(f"{args.name}: FAILED after {minutes:.1f} min (exit {status}), see {args.log}",
              file=sys.stderr)
        with open(args.log, errors="replace") as log:
            tail = log.readlines()[-25:]
        sys.stderr.write("".join(tail))
        return 1
    with open(args.stamp, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"{args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
