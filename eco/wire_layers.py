#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_layers.py: routed wiring changed by layer between two DEFs
# ----------------------------------------------------------------------------
"""Compare the signal routing of two DEFs of one design, net by net and
layer by layer, and print the nets, wire length and vias that changed on
each metal layer. Exits 1 when a layer outside --allowed changed."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets_of(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("END NETS", start.end())
    if not start or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for entry in text[start.end():end].split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        nets[name] = wiring(entry)
    if len(nets) != int(start.group(1)):
        raise SystemExit(f"{path}: {len(nets)} nets read of {start.group(1)}")
    return nets, units


def wiring(entry):
    """Segments of a net by layer, and its vias by name."""
    layers = defaultdict(list)
    vias = defaultdict(int)
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", entry)[1:]:
        part = part.split(" + ")[0]
        words = part.split()
        if not words:
            continue
        layer = words[0]
        layers[layer].append(part)
        for word in re.sub(r"\([^)]*\)", " ", part).split()[1:]:
            if word not in ("RECT", "TAPER", "TAPERRULE", "STYLE", "MASK") and not word.isdigit():
                vias[word] += 1
    return {"layers": {layer: sorted(parts) for layer, parts in layers.items()}, "vias": dict(vias)}


def length(parts):
    total = 0
    for part in parts:
        if " RECT " in f" {part} ":
            continue
        previous = None
        for x, y in POINT.findall(part):
            if previous is not None:
                px, py = previous
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                total += abs(x - px) + abs(y - py)
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--allowed", default="", help="layers that may change, comma separated")
    args = parser.parse_args()

    base, units = nets_of(args.base)
    changed, _ = nets_of(args.changed)
    layer_nets = defaultdict(set)
    layer_length = defaultdict(lambda: [0, 0])
    via_change = defaultdict(int)
    for name in sorted(set(base) | set(changed)):
        old = base.get(name, {"layers": {}, "vias": {}})
        new = changed.get(name, {"layers": {}, "vias": {}})
        for layer in set(old["layers"]) | set(new["layers"]):
            before = old["layers"].get(layer, [])
            after = new["layers"].get(layer, [])
            if before != after:
                layer_nets[layer].add(name)
                layer_length[layer][0] += length(before)
                layer_length[layer][1] += length(after)
        for via in set(old["vias"]) | set(new["vias"]):
            difference = new["vias"].get(via, 0) - old["vias"].get(via, 0)
            if difference or (name in layer_nets.get(via, ())):
                via_change[via] += abs(difference)

    print(f"{'layer':<8} {'nets':>6} {'before_um':>10} {'after_um':>10}")
    for layer in sorted(layer_nets):
        before, after = layer_length[layer]
        print(f"{layer:<8} {len(layer_nets[layer]):>6} {before / units:>10.1f} {after / units:>10.1f}")
    print(f"{'via':<24} {'count change':>12}")
    for via in sorted(via_change):
        print(f"{via:<24} {via_change[via]:>12}")

    allowed = {layer for layer in args.allowed.split(",") if layer}
    outside = sorted(set(layer_nets) - allowed)
    if args.allowed and outside:
        print(f"wire layers: FAIL, changed outside {args.allowed}: {', '.join(outside)}")
        return 1
    print(f"wire layers: {len(layer_nets)} metal layers changed: {', '.join(sorted(layer_nets)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
