#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_netlist.py: netlist copy without chosen ports and cells
# ----------------------------------------------------------------------------
"""Write a copy of a flat Verilog netlist with some outputs turned into
internal wires and some cells removed, for a comparison with the RTL."""

import argparse
import re
import sys


def strip(text, ports, cell_prefixes):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit("ports not found in the header: " + ", ".join(sorted(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    out = [text[:header.start(1)] + kept + ");"]
    dropped_cells = 0
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        declared = re.match(r"output\s+(\[[^\]]+\]\s*)?(\w+)\s*;", stripped)
        if declared and declared.group(2) in ports:
            out.append(line.replace("output", "wire", 1))
            continue
        words = stripped.split()
        if words and any(words[0].startswith(prefix) for prefix in cell_prefixes):
            if not stripped.endswith(";"):
                raise SystemExit(f"cell {words[0]} spans lines, which this script does not handle")
            dropped_cells += 1
            continue
        out.append(line)
    return "".join(out), dropped_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    result, dropped = strip(text, set(args.remove_port), args.drop_cells)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"{args.output}: {dropped} cells dropped, ports {', '.join(args.remove_port)} made internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
