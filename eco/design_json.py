#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py: design description of the patched sources
# ----------------------------------------------------------------------------
"""Print the patched copy's design.json with every file that the patch
changes named in the copy, and every other file where it stands, so that
sign-off reads the changed sources and the unchanged ones alike."""

import argparse
import json
import re
import sys


def patched_files(patch):
    files = set()
    for line in open(patch):
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match:
            files.add(match.group(1))
    if not files:
        raise SystemExit(f"{patch} changes no file")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--patch", action="append", required=True)
    args = parser.parse_args()

    changed = set()
    for patch in args.patch:
        changed |= patched_files(patch)
    design = json.load(open(f"{args.source}/design.json"))
    seen = set()

    def place(path):
        if path in changed:
            seen.add(path)
            return f"{args.source}/{path}"
        return path

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = place(design[key])
    missing = {path for path in changed if path.endswith((".sv", ".v"))} - seen
    if missing:
        raise SystemExit("patched files that design.json does not name: " + ", ".join(sorted(missing)))
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
