#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py: content stamp of a make target's inputs
# ----------------------------------------------------------------------------

# Run as: stamp.py STAMP [--set NAME=VALUE] [--tool NAME=COMMAND]
#   [--list FILE] [--tree FOLDER] [--] FILE...
# The stamp is rewritten only when its new content differs from the old, so
# make rebuilds a target after a change of content and never after a touch.

import argparse
import hashlib
import os
import shutil
import sys

CACHED_SIZE = 1 << 16
BLOCK_SIZE = 1 << 22


def fail(stamp, message):
    print(f"stamp.py: {stamp}: {message}", file=sys.stderr)
    sys.exit(1)


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    return "n" in flags and not flags.startswith("-")


# ============================================================================
# Hashes
# ============================================================================

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(BLOCK_SIZE), b""):
            digest.update(block)
    return digest.hexdigest()


# Large files, databases and tools above all, keep their hash in a cache
# beside the stamp, keyed by real path, size and modification time. Each
# entry is a file of its own, written by rename, so parallel jobs can share
# the cache without a lock.
def cached_hash(path, cache):
    status = os.stat(path)
    if status.st_size < CACHED_SIZE:
        return file_hash(path)
    real = os.path.realpath(path)
    key = f"{real} {status.st_size} {status.st_mtime_ns}"
    entry = os.path.join(cache, hashlib.sha1(real.encode()).hexdigest())
    try:
        with open(entry) as saved:
            saved_key, saved_hash = saved.read().rsplit(" ", 1)
        if saved_key == key:
            return saved_hash.strip()
    except (OSError, ValueError):
        pass
    value = file_hash(path)
    os.makedirs(cache, exist_ok=True)
    part = f"{entry}.{os.getpid()}"
    with open(part, "w") as saved:
        saved.write(f"{key} {value}\n")
    os.replace(part, entry)
    return value


# ============================================================================
# Inputs
# ============================================================================

def list_entries(path):
    entries = []
    with open(path) as listing:
        for line in listing:
            word = line.strip()
            if word and not word.startswith(("//", "#", "-", "+")):
                entries.append(word.split()[0])
    return entries


def tree_entries(folder):
    entries = []
    for root, folders, files in os.walk(folder):
        folders.sort()
        entries.extend(os.path.join(root, name) for name in sorted(files))
    return entries


def stamp_lines(options, stamp, cache):
    lines = [f"set {setting}" for setting in options.settings]
    missing = []

    for tool in options.tools:
        name, _, command = tool.partition("=")
        words = command.split()
        program = shutil.which(words[0]) if words else None
        if program is None:
            missing.append(f"the program of {name} ({command})")
            continue
        lines.append(f"set {tool}")
        lines.append(f"tool {name} {cached_hash(program, cache)}")

    files = list(options.files)
    for path in options.lists:
        files.append(path)
        if os.path.isfile(path):
            files.extend(list_entries(path))
    for folder in options.trees:
        if not os.path.isdir(folder):
            missing.append(folder)
            continue
        files.extend(tree_entries(folder))

    for path in sorted(set(files)):
        if os.path.isfile(path):
            lines.append(f"file {path} {cached_hash(path, cache)}")
        else:
            missing.append(path)
    return lines, missing


# ============================================================================
# Stamp
# ============================================================================

def changed_inputs(old_lines, new_lines):
    old = {line.rsplit(" ", 1)[0] if line.startswith(("file ", "tool ")) else line: line
           for line in old_lines}
    names = []
    for line in new_lines:
        key = line.rsplit(" ", 1)[0] if line.startswith(("file ", "tool ")) else line
        if old.get(key) != line:
            names.append(key.split(" ", 1)[1].split("=")[0])
    return names or ["inputs removed"]


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp when its inputs' content changes.")
    parser.add_argument("stamp")
    parser.add_argument("--set", dest="settings", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--tool", dest="tools", action="append", default=[], metavar="NAME=COMMAND")
    parser.add_argument("--list", dest="lists", action="append", default=[], metavar="FILE")
    parser.add_argument("--tree", dest="trees", action="append", default=[], metavar="FOLDER")
    parser.add_argument("files", nargs="*")
    options = parser.parse_intermixed_args()

    stamp = options.stamp
    cache = os.path.join(os.path.dirname(stamp) or ".", ".hashes")
    lines, missing = stamp_lines(options, stamp, cache)

    # Under make -n the inputs that earlier rules would write may not exist
    # yet, and the stamp is left for the real run to judge
    if missing:
        if dry_run():
            return
        fail(stamp, "missing input " + ", ".join(missing))

    try:
        with open(stamp) as old:
            old_lines = old.read().splitlines()
    except FileNotFoundError:
        old_lines = None
    if old_lines == lines:
        return

    if old_lines is None:
        print(f"{stamp}: new")
    else:
        names = changed_inputs(old_lines, lines)
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        print(f"{stamp}: changed {shown}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    part = f"{stamp}.{os.getpid()}"
    with open(part, "w") as new:
        new.write("\n".join(lines) + "\n")
    os.replace(part, stamp)


if __name__ == "__main__":
    main()
