#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_scan_link.py: netlist copy with one scan chain link cut
# ----------------------------------------------------------------------------
"""Write a copy of a placed netlist in which one flop of a scan chain takes
its scan input from a constant instead of the flop before it."""

import argparse
import re


def chain_flops(report, chain):
    flops = []
    current = None
    with open(report) as lines:
        for line in lines:
            row = re.match(r"\s+(\d+)\s+\S+\s+scan_in", line)
            if row:
                current = int(row.group(1))
            elif line.startswith("    ") and current == chain:
                flops.append(line.strip().replace("\\", ""))
    if not flops:
        raise SystemExit(f"{report} has no chain {chain}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan chain report of the same layout")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100,
                        help="flop of the chain, counted from 0 at scan_in")
    parser.add_argument("--value", choices=["0", "1"], default="0")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if not 0 < args.position < len(flops):
        raise SystemExit(f"chain {args.chain} has {len(flops)} flops")
    name = flops[args.position]

    # Escaped names end at a space; the SI pin follows within the instance
    with open(args.netlist) as source:
        text = source.read()
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " ")
    if start < 0:
        raise SystemExit(f"instance {name} is not in {args.netlist}")
    end = text.index(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", f".SI(1'b{args.value})", instance)
    if count != 1:
        raise SystemExit(f"instance {name} has no SI pin")

    with open(args.output, "w") as target:
        target.write(text[:start] + cut + text[end:])
    print(f"chain {args.chain}: SI of flop {args.position} ({name}) tied to {args.value}")


if __name__ == "__main__":
    main()
