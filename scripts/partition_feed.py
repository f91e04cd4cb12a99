#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_feed.py: top-level feed points on each partition's straps
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

PIN_LAYER = "M6"
TOP_LAYER = "M7"
ORIENTATIONS = ("N", "S", "FN", "FS")

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")
ROUTE = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b")


def fail(message):
    sys.exit(f"partition_feed: {message}")


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path} has no {name} section")
    return text[start.end():end.start()]


# ============================================================================
# Partition abstract
# ============================================================================

# Size and supply pin shapes on the pin layer, in database units
def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not units or not macro:
        fail(f"{path} has no UNITS or MACRO")
    dbu = int(units.group(1))
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{path}: {name} has an ORIGIN other than 0 0, which is not handled")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            continue
        rects = []
        layer = None
        for statement in pin.group(2).split(";"):
            words = statement.split()
            if "LAYER" in words[:-1]:
                layer = words[words.index("LAYER") + 1]
            elif len(words) == 5 and words[0] == "RECT" and layer == PIN_LAYER:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:])
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if rects:
            pins[pin.group(1)] = rects
    if not pins:
        fail(f"{path}: {name} has no supply pin on {PIN_LAYER}")
    width = round(float(size.group(1)) * dbu)
    height = round(float(size.group(2)) * dbu)
    return {"name": name, "dbu": dbu, "width": width, "height": height, "pins": pins}


# ============================================================================
# Tile layout
# ============================================================================

# Placements of the partitions, the vias that join the top layer to the pin
# layer, and the top layer's vertical stripes
def read_def(path, macros, nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    dbu = int(units.group(1))
    vias_text = section(text, "VIAS", path)
    components = section(text, "COMPONENTS", path)
    special = section(text, "SPECIALNETS", path)

    joining = set()
    for statement in vias_text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if rule:
            layers.update(rule.groups())
        if {PIN_LAYER, TOP_LAYER} <= layers:
            joining.add(words[1])
    if not joining:
        fail(f"{path}: no via in VIAS joins {PIN_LAYER} to {TOP_LAYER}")

    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(" + "|".join(map(re.escape, macros)) +
                         r")\s[^;]*?\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    for match in pattern.finditer(components):
        name, macro, x, y, orientation = match.groups()
        placements[name.replace("\\", "")] = (macro, int(x), int(y), orientation)

    vias = {net: [] for net in nets}
    stripes = {net: [] for net in nets}
    for statement in special.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in vias:
            continue
        net = words[1]
        for route in ROUTE.split(statement)[1:]:
            fields = route.split()
            if len(fields) < 2:
                continue
            layer, width = fields[0], fields[1]
            points = []
            x = y = None
            for match in TOKEN.finditer(route):
                if match.group(1) is not None:
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                    points.append((x, y))
                elif match.group(3) in joining and points:
                    vias[net].append(points[-1])
                elif match.group(3) == "DO" and points:
                    fail(f"{path}: {net} holds a via array (DO ... BY), which is not read")
            if layer == TOP_LAYER and len(points) == 2 and width.isdigit() and int(width) > 0:
                (x1, y1), (x2, y2) = points
                if x1 == x2:
                    stripes[net].append((x1, min(y1, y2), max(y1, y2), int(width)))
    return dbu, placements, vias, stripes


# ============================================================================
# Placement transform
# ============================================================================

# Tile point to partition point. Each of the four orientations taken is its
# own inverse about the partition's outline.
def to_local(point, place, size):
    _, x0, y0, orientation = place
    width, height = size
    dx, dy = point[0] - x0, point[1] - y0
    if orientation in ("S", "FN"):
        dx = width - dx
    if orientation in ("S", "FS"):
        dy = height - dy
    return dx, dy


def to_tile(point, place, size):
    _, x0, y0, _ = place
    dx, dy = to_local(point, (None, 0, 0, place[3]), size)
    return x0 + dx, y0 + dy


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# ============================================================================
# Feed of one placement
# ============================================================================

def placement_feed(instance, place, abstract, vias, stripes):
    size = (abstract["width"], abstract["height"])
    outline = (place[1], place[2], place[1] + size[0], place[2] + size[1])
    feed = {}
    counts = {}
    for net, rects in abstract["pins"].items():
        if net not in vias:
            fail(f"{instance}: the tile has no special net {net} for its pin {net}")

        # The via's centre must land on one of the partition's own straps of
        # the same net, which is the check of the transform
        points = sorted({to_local(via, place, size) for via in vias[net] if inside(via, outline)})
        if not points:
            fail(f"{instance}: no {TOP_LAYER} via joins {net} to its {PIN_LAYER} straps")
        stray = [point for point in points if not any(inside(point, rect) for rect in rects)]
        if stray:
            x, y = (value / abstract["dbu"] for value in stray[0])
            fail(f"{instance}: {len(stray)} {net} vias miss the partition's {PIN_LAYER} pins after the "
                 f"{place[3]} transform, the first at ({x:.3f}, {y:.3f}) in its own coordinates")

        # Crossings of the top's stripes with the pins, to show any left without a via
        crossings = set()
        for rect in rects:
            low = to_tile((rect[0], rect[1]), place, size)
            high = to_tile((rect[2], rect[3]), place, size)
            left, right = sorted((low[0], high[0]))
            bottom, top = sorted((low[1], high[1]))
            middle = (bottom + top) // 2
            for x, y1, y2, width in stripes[net]:
                if left <= x - width // 2 and x + width // 2 <= right and y1 <= middle <= y2:
                    crossings.add(to_local((x, middle), place, size))
        if not crossings:
            fail(f"{instance}: no {TOP_LAYER} stripe of {net} crosses its {PIN_LAYER} pins")
        straps = sorted({point[1] for point in points})
        feed[net] = points
        counts[net] = (len(points), len(straps), len(crossings - set(points)))
    return feed, counts


def write_feed(path, instance, place, abstract, feed, sources):
    dbu = abstract["dbu"]
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {os.path.basename(path)}: feed points of {instance} at the top's {TOP_LAYER} straps",
        rule,
        "",
        f"# Written by scripts/partition_feed.py from {sources[0]} and",
        f"# {sources[1]}, do not edit.",
        f"# {instance} is {abstract['name']} placed {place[3]} at ({place[1] / dbu:.3f}, {place[2] / dbu:.3f}).",
        f"# Each point is a via from a top {TOP_LAYER} strap onto an {PIN_LAYER} strap, in the",
        f"# partition's own coordinates, one line a strap.",
        "",
        "[power]",
    ]
    for net in sorted(feed):
        lines.append(f"sources.{net} = [")
        for strap in sorted({point[1] for point in feed[net]}):
            row = [point for point in feed[net] if point[1] == strap]
            lines.append("  " + ", ".join(f'["{PIN_LAYER}", {x / dbu:.3f}, {y / dbu:.3f}]'
                                          for x, y in row) + ",")
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes, for each placement of a partition in the tile, the sign-off feed "
                    "points where the top's straps join the partition's supply pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the tile")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF abstract of a partition, once for each")
    parser.add_argument("--instance", action="append", default=[],
                        help="placement to write (default: every instance of the partitions)")
    parser.add_argument("--out-dir", required=True, help="folder of the INSTANCE.sources.toml files")
    args = parser.parse_args()

    abstracts = {}
    for path in args.lef:
        abstract = read_lef(path)
        abstract["path"] = path
        abstracts[abstract["name"]] = abstract
    nets = sorted({net for abstract in abstracts.values() for net in abstract["pins"]})
    dbu, placements, vias, stripes = read_def(args.def_file, list(abstracts), nets)
    if any(abstract["dbu"] != dbu for abstract in abstracts.values()):
        fail(f"the LEF and {args.def_file} differ in database units")

    instances = args.instance or sorted(placements)
    if not instances:
        fail(f"{args.def_file} places none of {', '.join(sorted(abstracts))}")
    missing = [name for name in instances if name not in placements]
    if missing:
        fail(f"{args.def_file} places no instance {', '.join(missing)} of "
             f"{' or '.join(sorted(abstracts))}")

    # Every placement is read before any file is written
    feeds = []
    for instance in instances:
        place = placements[instance]
        if place[3] not in ORIENTATIONS:
            fail(f"{instance} is placed {place[3]}, and only {', '.join(ORIENTATIONS)} keep its "
                 f"{PIN_LAYER} straps across the top's {TOP_LAYER} straps")
        feeds.append((instance, place) + placement_feed(instance, place, abstracts[place[0]], vias, stripes))

    for instance, place, feed, counts in feeds:
        abstract = abstracts[place[0]]
        path = os.path.join(args.out_dir, f"{instance}.sources.toml")
        write_feed(path, instance, place, abstract, feed, (args.def_file, abstract["path"]))
        summary = ", ".join(f"{net} {points} vias on {straps} straps"
                            + (f" ({bare} crossings without a via)" if bare else "")
                            for net, (points, straps, bare) in sorted(counts.items()))
        print(f"{instance}: {place[0]} {place[3]}, {summary}")


if __name__ == "__main__":
    main()
