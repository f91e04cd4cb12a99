#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py: bump feed points on the tile's top straps
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "M9"
PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 4.0

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Vertical stripes of each supply net on one layer, as (x, low, high) in um
def read_straps(path, layer):
    straps = {net: [] for net in NETS}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA([^;]*);", text, re.M)
    special = re.search(r"^\s*SPECIALNETS\b.*?;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        sys.exit(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    dbu = float(units.group(1))
    die = [(float(x), float(y)) for x, y in POINT.findall(die.group(1))]

    for statement in special.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in straps:
            continue
        net = words[1]
        for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            fields = route.split()
            if len(fields) < 2 or fields[0] != layer or "STRIPE" not in fields:
                continue
            ends = POINT.findall(route)
            if len(ends) != 2:
                continue
            (x1, y1), (x2, y2) = ends
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((float(y1), float(y2)))
            straps[net].append((float(x1), low, high))

    scale = 1.0 / dbu
    for net in straps:
        straps[net] = sorted((x * scale, low * scale, high * scale) for x, low, high in straps[net])
    heights = [y * scale for _, y in die]
    return straps, min(heights), max(heights)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the sign-off feed points of the chip's bumps on each supply strap.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the tile")
    parser.add_argument("--out", required=True, help="TOML file of [power] sources")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="bump pitch of a rail along a strap, um")
    parser.add_argument("--pad", type=float, default=PAD_UM, help="pad length on the strap, um")
    parser.add_argument("--step", type=float, default=STEP_UM, help="spacing of points under a pad, um")
    parser.add_argument("--first", type=float, help="height of the first bump row, um (default: rows centred on the die)")
    args = parser.parse_args()

    straps, bottom, top = read_straps(args.def_file, LAYER)

    # Bump rows at the pitch, centred on the die's height
    rows = int(math.floor((top - bottom) / args.pitch)) + 1
    first = bottom + ((top - bottom) - (rows - 1) * args.pitch) / 2
    if args.first is not None:
        first = args.first
        rows = int(math.floor((top - first) / args.pitch)) + 1
    centres = [first + row * args.pitch for row in range(rows)]
    offsets = [-args.pad / 2 + index * args.step
               for index in range(int(round(args.pad / args.step)) + 1)]

    # A bump lands on a strap only where its whole pad lies on it
    lines = []
    faults = []
    summary = []
    for net in NETS:
        if not straps[net]:
            faults.append(f"{net} has no {LAYER} stripe in {args.def_file}")
            continue
        bumps = 0
        lines.append(f"sources.{net} = [")
        for x, low, high in straps[net]:
            for centre in centres:
                if centre - args.pad / 2 < low or centre + args.pad / 2 > high:
                    continue
                points = ", ".join(f'["{LAYER}", {x:.3f}, {centre + offset:.3f}]' for offset in offsets)
                lines.append(f"  {points},")
                bumps += 1
        lines.append("]")
        if bumps == 0:
            faults.append(f"{net}: no bump lands on its straps")
        summary.append(f"{net}: {len(straps[net])} straps, {bumps} bumps")
    if faults:
        for fault in faults:
            print(f"bump_sources: {fault}", file=sys.stderr)
        sys.exit(1)

    rule = "# " + "=" * 76
    header = [
        rule,
        f"# {os.path.basename(args.out)}: bump feed points of the tile's supply straps",
        rule,
        "",
        f"# Written by scripts/bump_sources.py from {args.def_file}, do not edit.",
        f"# One bump of each rail every {args.pitch:g} um on each {LAYER} strap, rows from",
        f"# {first:.3f} um, each a {args.pad:g} um pad given as points {args.step:g} um apart.",
        "",
        "[power]",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
