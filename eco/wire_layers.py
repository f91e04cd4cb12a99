#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_layers.py: routed wiring changed by layer between two DEFs
# ----------------------------------------------------------------------------
"""Compare the signal routing of two DEFs of one design, net by net, and
print the nets and wire length that changed on each metal layer and the
vias that changed on each cut layer. Exits 1 when a layer outside
--allowed changed."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
WORD = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
                  r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
SKIPPED = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DEFAULT_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def fail(message):
    print(f"wire layers: FAIL, {message}")
    sys.exit(2)


def technology(path):
    """Layer kinds in stack order, and the layers that each fixed via joins."""
    text = open(path).read()
    kinds = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\S+)\s*;", body, re.M)
        if kind:
            kinds[name] = kind.group(1)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
    return kinds, vias


def section(text, path, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"END {name}", start.end()) if start else -1
    if end < 0:
        fail(f"{path} has no {name} section")
    return start, text[start.end():end]


def design_vias(text, path):
    vias = {}
    if not re.search(r"^VIAS\s+\d+\s*;", text, re.M):
        return vias
    _, body = section(text, path, "VIAS")
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        layers = list(rule.groups()) if rule else re.findall(r"\+ RECT (\S+)", entry)
        vias[words[1]] = list(dict.fromkeys(layers))
    return vias


def nets_of(path, kinds, fixed_vias):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    vias = dict(fixed_vias)
    vias.update(design_vias(text, path))
    start, body = section(text, path, "NETS")
    nets = {}
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        nets[name] = wiring(name, entry, kinds, vias)
    if len(nets) != int(start.group(1)):
        fail(f"{path}: {len(nets)} nets read of {start.group(1)}")
    return nets, units


def wiring(net, entry, kinds, vias):
    """Wire segments and patches by metal layer, vias by cut layer."""
    shapes = defaultdict(Counter)
    length = defaultdict(int)
    for part in re.split(r"\+ ROUTED | NEW |\+ FIXED |\+ COVER ", entry)[1:]:
        part = part.split(" + ")[0]
        layer, _, rest = part.partition(" ")
        if kinds.get(layer) != "ROUTING":
            fail(f"net {net} routes on {layer}, which the LEF has as no routing layer")
        previous = None
        for match in WORD.finditer(rest):
            x, y, extension, *rect, word = match.groups()
            if x is not None:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None and point != previous:
                    shapes[layer][("wire", *sorted([previous, point]), extension)] += 1
                    length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif rect[0] is not None:
                shapes[layer][("patch", previous, tuple(map(int, rect)))] += 1
            elif word in SKIPPED or word.isdigit():
                continue
            elif word in vias:
                cuts = [name for name in vias[word] if kinds.get(name) == "CUT"]
                if len(cuts) != 1 or previous is None:
                    fail(f"via {word} of net {net} has no single cut layer or no place")
                shapes[cuts[0]][("via", word, previous)] += 1
            else:
                fail(f"net {net}: {word} is neither a via of the LEF or DEF nor a route keyword")
    return {"shapes": shapes, "length": length}


def joined(kinds):
    """Metal layers on each side of every cut layer, from the stack order."""
    stack = [name for name, kind in kinds.items() if kind in ("ROUTING", "CUT")]
    sides = {}
    for index, name in enumerate(stack):
        if kinds[name] == "CUT" and 0 < index < len(stack) - 1:
            sides[name] = (stack[index - 1], stack[index + 1])
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), DEFAULT_LEF),
                        help="technology LEF, for the layer kinds and the fixed vias")
    parser.add_argument("--allowed", default="",
                        help="layers that may change, comma separated; a cut layer may also "
                             "change where both metal layers that it joins may")
    args = parser.parse_args()

    if not os.path.isfile(args.lef):
        fail(f"no technology LEF at {args.lef}")
    kinds, fixed_vias = technology(args.lef)
    base, units = nets_of(args.base, kinds, fixed_vias)
    changed, _ = nets_of(args.changed, kinds, fixed_vias)

    # Per net: a layer changed where its own shapes differ
    empty = {"shapes": {}, "length": {}}
    layer_nets = defaultdict(set)
    layer_length = defaultdict(lambda: [0, 0])
    layer_count = defaultdict(lambda: [0, 0])
    placed = {"base": defaultdict(Counter), "changed": defaultdict(Counter)}
    for name in sorted(set(base) | set(changed)):
        old = base.get(name, empty)
        new = changed.get(name, empty)
        for layer in set(old["shapes"]) | set(new["shapes"]):
            before = old["shapes"].get(layer, Counter())
            after = new["shapes"].get(layer, Counter())
            placed["base"][layer].update(before)
            placed["changed"][layer].update(after)
            if before == after:
                continue
            layer_nets[layer].add(name)
            layer_length[layer][0] += old["length"].get(layer, 0)
            layer_length[layer][1] += new["length"].get(layer, 0)
            layer_count[layer][0] += sum(before.values())
            layer_count[layer][1] += sum(after.values())

    # Regardless of net: shapes that no net had before, or has after
    order = {name: index for index, name in enumerate(kinds)}
    metals = sorted((layer for layer in layer_nets if kinds[layer] == "ROUTING"), key=order.get)
    cuts = sorted((layer for layer in layer_nets if kinds[layer] == "CUT"), key=order.get)

    print(f"{'layer':<8} {'nets':>6} {'before_um':>10} {'after_um':>10} {'new':>6} {'gone':>6}")
    for layer in metals:
        before, after = layer_length[layer]
        new = sum((placed["changed"][layer] - placed["base"][layer]).values())
        gone = sum((placed["base"][layer] - placed["changed"][layer]).values())
        print(f"{layer:<8} {len(layer_nets[layer]):>6} {before / units:>10.1f} {after / units:>10.1f} {new:>6} {gone:>6}")
    print(f"{'via':<8} {'nets':>6} {'before':>10} {'after':>10} {'new':>6} {'gone':>6}")
    for layer in cuts:
        before, after = layer_count[layer]
        new = sum((placed["changed"][layer] - placed["base"][layer]).values())
        gone = sum((placed["base"][layer] - placed["changed"][layer]).values())
        print(f"{layer:<8} {len(layer_nets[layer]):>6} {before:>10} {after:>10} {new:>6} {gone:>6}")

    allowed = {layer for layer in args.allowed.split(",") if layer}
    sides = joined(kinds)
    outside = [layer for layer in metals + cuts
               if layer not in allowed and not (layer in sides and set(sides[layer]) <= allowed)]
    listed = f"metal {', '.join(metals) or 'none'}, via {', '.join(cuts) or 'none'}"
    if args.allowed and outside:
        print(f"wire layers: FAIL, changed outside {args.allowed}: {', '.join(outside)}")
        return 1
    print(f"wire layers: {len(metals)} metal and {len(cuts)} via layers changed: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
