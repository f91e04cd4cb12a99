#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_fingerprint.py: fingerprint of a layout's base layers
# ----------------------------------------------------------------------------
"""Write or check the fingerprint of the base layers of a routed DEF: every
component with its master, place and orientation, fill and taps included,
and the SHA-256 of other files that must stay byte for byte (partition GDS
and views). --write prints a new record, --check compares with one."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"{path}: no COMPONENTS section")
    records = []
    for entry in text[start.end():end].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise SystemExit(f"{path}: unplaced or unread component: {entry[:120]}")
        records.append(match.groups())
    if len(records) != int(start.group(1)):
        raise SystemExit(f"{path}: {len(records)} components read of {start.group(1)}")
    return records


def fingerprint(def_path, files):
    records = components(def_path)
    digest = hashlib.sha256()
    for name, master, _, x, y, orient in sorted(records):
        digest.update(f"{name} {master} {x} {y} {orient}\n".encode())
    fill = sum(1 for record in records if record[1].startswith(("FILLER", "DECAP")))
    taps = sum(1 for record in records if record[1].startswith("TAPCELL"))
    spares = sum(1 for record in records if record[0].startswith("spare_"))
    lines = [
        ("components", str(len(records))),
        ("spares", str(spares)),
        ("fill", str(fill)),
        ("taps", str(taps)),
        ("base_sha256", digest.hexdigest()),
    ]
    for path in files:
        lines.append((f"file {path}", hashlib.sha256(open(path, "rb").read()).hexdigest()))
    return lines


def read_record(path):
    lines = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.rstrip("\n").rpartition(" ")
        lines.append((key.strip(), value))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--file", action="append", default=[], help="a file held byte for byte")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="RECORD")
    mode.add_argument("--check", metavar="RECORD")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    lines = fingerprint(args.def_path, args.file)
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# {args.title}\n# Written by scripts/base_fingerprint.py --write\n")
            for key, value in lines:
                out.write(f"{key:<48} {value}\n")
        print(f"base: {args.write} written from {args.def_path}")
        return

    record = read_record(args.check)
    differences = []
    for (key, value), (want_key, want) in zip(lines, record):
        if key != want_key or value != want:
            differences.append(f"{key}: {value}, base {want_key}: {want}")
    if len(lines) != len(record):
        differences.append(f"{len(lines)} figures against {len(record)} in the record")
    for difference in differences:
        print(f"base: differs, {difference}")
    if differences:
        print(f"base: FAIL, {args.def_path} does not start from the base of {args.check}")
        sys.exit(1)
    print(f"base: PASS, {args.def_path} holds the base of {args.check} ({lines[0][1]} components)")


if __name__ == "__main__":
    main()
