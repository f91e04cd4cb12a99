#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py: layout targets that sign-off does not measure
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

TOP = "lzd_tile"
PARTITIONS = ("lzd_lane", "lzd_transposer")
SLVT_LIMIT_PCT = 35.0
UTILIZATION_PCT = {"lzd_lane": 54.0, "lzd_transposer": 50.0}
CHANNEL_LIMIT_UM = 12.0
SIGNAL_TOP = {"lzd_lane": 6, "lzd_transposer": 6, "lzd_tile": 7}
SUPPLY_TOP = {"lzd_lane": 6, "lzd_transposer": 6, "lzd_tile": 9}
PARTITION_ORIENTS = {"N": "R0", "FS": "MX"}
PARTITION_COUNTS = {"lzd_lane": 4, "lzd_transposer": 1}
TOLERANCE = 0.06

# Blocks that overlap by less than this along their edges only touch at a
# corner, so no channel lies between them
MIN_FACING_UM = 1.0

# Tile port groups and the edge that holds each, lanes 0 and 1 on the
# notch's west edge and lanes 2 and 3 on its south edge
PORT_EDGES = (
    (r"in[01]_", "notch west"),
    (r"in[23]_", "notch south"),
    (r"out_", "south"),
    (r"ring_", "west"),
    (r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "west"),
)

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.figures = []
        self.faults = []

    def figure(self, level, key, value):
        text = f"{value:.1f}" if isinstance(value, float) else str(value)
        self.figures.append(f"{level}: {key} = {text}")

    def check(self, ok, level, target, detail):
        if not ok:
            self.faults.append(f"{level}: FAIL {target}: {detail}")
        return ok


# ============================================================================
# Layouts
# ============================================================================

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
WIRE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"}


def parse_component(words, layout):
    place = None
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in words:
            at = words.index(status)
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    layout["components"][words[1]] = {"master": words[2], "place": place}


def parse_pin(words, layout):
    pin = {"net": None, "layer": None, "rect": None, "place": None, "direction": None}
    for at, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[at + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[at + 1]
            pin["rect"] = [float(words[at + 3]), float(words[at + 4]),
                           float(words[at + 7]), float(words[at + 8])]
        elif word in ("PLACED", "FIXED") and pin["place"] is None:
            pin["place"] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    layout["pins"][words[1]] = pin


# Placement, pins, outline and the layers of wires, from any DEF section
# order; nets are read for their layers alone
def read_def(path):
    layout = {"components": {}, "pins": {}, "route_layers": set(), "special_layers": set(),
              "dbu": 1000.0, "die_points": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.replace("\\[", "[").replace("\\]", "]").split()
            if not words:
                continue
            if section is None:
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                elif words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    layout["die_points"] = list(zip(points[0::2], points[1::2]))
                continue
            if not statement and words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                layers = layout["route_layers" if section == "NETS" else "special_layers"]
                for at, word in enumerate(words[:-1]):
                    if word in WIRE_WORDS:
                        layers.add(words[at + 1])
                continue
            if section not in ("COMPONENTS", "PINS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                (parse_component if section == "COMPONENTS" else parse_pin)(statement, layout)
            statement = []
    return layout


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def standard_cell(master_name):
    return (re.search(r"_ASAP7_75t_(R|L|SL)$", master_name) is not None
            and not master_name.startswith(PHYSICAL_CELLS))


def read_masters(lefs):
    masters = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef",
                 "fakeram_256x64.lef"):
        floorplan.read_lef(os.path.join(lef_dir, name), masters)
    for path in lefs:
        floorplan.read_lef(path, masters)
    return masters


def block_rects(layout, masters, wanted):
    rects = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master in wanted and component["place"] is not None:
            rects[name] = floorplan.placed_rect(masters[master]["size"], component["place"],
                                                layout["dbu"])
    return rects


# ============================================================================
# Targets of every level
# ============================================================================

def check_slvt(level, layout, report):
    cells = [c["master"] for c in layout["components"].values() if standard_cell(c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    report.figure(level, "cells", len(cells))
    report.figure(level, "slvt_share_pct", share)
    report.check(cells, level, "SLVT share", "no standard cells in the layout")
    report.check(share <= SLVT_LIMIT_PCT, level, "SLVT share",
                 f"{share:.1f}% of {len(cells)} cells, over {SLVT_LIMIT_PCT:.0f}%")


def check_layers(level, layout, report):
    signal_top = SIGNAL_TOP[level]
    supply_top = SUPPLY_TOP[level]
    signal = sorted(layout["route_layers"], key=layer_number)
    supply = sorted(layout["special_layers"], key=layer_number)
    report.figure(level, "signal_layers", " ".join(signal) or "none")
    report.figure(level, "supply_layers", " ".join(supply) or "none")
    report.check(signal, level, "routing layers",
                 "the layout holds no routed signal wires, so their layers are unchecked")
    for layer in signal:
        report.check(layer_number(layer) <= signal_top, level, "routing layers",
                     f"signal wires on {layer}, above M{signal_top}")
    for layer in supply:
        report.check(layer_number(layer) <= supply_top, level, "routing layers",
                     f"supply wires on {layer}, above M{supply_top}")
    for name, pin in layout["pins"].items():
        if pin["layer"] is None:
            continue
        supply_pin = name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS")
        limit = supply_top if supply_pin else signal_top
        report.check(layer_number(pin["layer"]) <= limit, level, "routing layers",
                     f"pin {name} on {pin['layer']}, above M{limit}")


# Cell area over the core less macros and their halos, as the floorplan
# check counts it
def check_utilization(level, layout, masters, settings, report):
    dbu = layout["dbu"]
    core = floorplan.as_points(settings["core"])
    halo = float(settings["macro_halo"])
    macros = []
    cell_area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None or component["place"] is None:
            continue
        if master["class"].startswith("BLOCK"):
            macros.append(floorplan.placed_rect(master["size"], component["place"], dbu))
        elif standard_cell(component["master"]) and "WELLTAP" not in master["class"] \
                and "ENDCAP" not in master["class"]:
            cell_area += master["size"][0] * master["size"][1]
    blocked = floorplan.clipped_area([floorplan.grow(rect, halo) for rect in macros], core)
    free = floorplan.polygon_area(core) - blocked
    utilization = 100.0 * cell_area / free
    target = UTILIZATION_PCT[level]
    report.figure(level, "utilization_pct", utilization)
    report.check(round(utilization, 1) >= target, level, "utilization",
                 f"{utilization:.1f}%, under the target of {target:.0f}%")


# ============================================================================
# Targets of the tile
# ============================================================================

def check_outline(layout, report):
    dbu = layout["dbu"]
    points = [(x / dbu, y / dbu) for x, y in layout["die_points"]]
    if len(points) == 2:
        points = floorplan.as_points([points[0][0], points[0][1], points[1][0], points[1][1]])
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    expected = [(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2),
                (width / 2, height), (0, height)]
    report.figure(TOP, "die_um", f"{width:.3f} x {height:.3f}")
    same = len(points) == 6 and all(
        any(abs(x - ex) < TOLERANCE and abs(y - ey) < TOLERANCE for x, y in points)
        for ex, ey in expected)
    report.check(same, TOP, "outline",
                 f"die {points} is not an L with its northeast quarter removed")

    notch = (width / 2 + TOLERANCE, height / 2 + TOLERANCE, width, height)
    inside = [name for name, c in layout["components"].items() if c["place"] is not None
              and notch[0] < c["place"][0] / dbu < notch[2]
              and notch[1] < c["place"][1] / dbu < notch[3]]
    report.check(not inside, TOP, "notch",
                 f"{len(inside)} instances stand in the notch, such as {inside[:1]}")
    return width, height


def check_pin_sides(layout, width, height, report):
    dbu = layout["dbu"]
    edges = {
        "west": ("x", 0.0, 0.0, height),
        "south": ("y", 0.0, 0.0, width),
        "notch west": ("x", width / 2, height / 2, height),
        "notch south": ("y", height / 2, width / 2, width),
    }
    counts = {edge: 0 for edge in edges}
    for name, pin in sorted(layout["pins"].items()):
        if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        edge = next((e for pattern, e in PORT_EDGES if re.match(pattern, name)), None)
        if not report.check(edge is not None, TOP, "pin sides", f"{name} belongs to no port group"):
            continue
        if not report.check(pin["place"] is not None and pin["rect"] is not None, TOP,
                            "pin sides", f"{name} is not placed"):
            continue
        report.check(pin["place"][2] == "N", TOP, "pin sides",
                     f"{name} is placed {pin['place'][2]}, which this check does not read")
        x = pin["place"][0] / dbu
        y = pin["place"][1] / dbu
        low_x, low_y, high_x, high_y = (v / dbu for v in pin["rect"])
        axis, position, start, end = edges[edge]
        if axis == "x":
            across = (x + low_x, x + high_x)
            along = y + (low_y + high_y) / 2
        else:
            across = (y + low_y, y + high_y)
            along = x + (low_x + high_x) / 2
        on_edge = min(abs(a - position) for a in across) < TOLERANCE
        on_span = start - TOLERANCE <= along <= end + TOLERANCE
        if report.check(on_edge and on_span, TOP, "pin sides",
                        f"{name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge"):
            counts[edge] += 1
    for edge, count in counts.items():
        report.figure(TOP, f"pins_{edge.replace(' ', '_')}", count)


def check_orientation(layout, report):
    for level, count in PARTITION_COUNTS.items():
        placed = {name: c["place"] for name, c in layout["components"].items()
                  if c["master"] == level}
        report.check(len(placed) == count, TOP, "partitions",
                     f"{len(placed)} instances of {level}, not {count}")
        for name, place in sorted(placed.items()):
            if not report.check(place is not None, TOP, "partitions", f"{name} is not placed"):
                continue
            report.figure(TOP, f"orient_{name}", PARTITION_ORIENTS.get(place[2], place[2]))
            report.check(place[2] in PARTITION_ORIENTS, TOP, "orientation",
                         f"{name} is placed {place[2]}, only R0 and MX are allowed")


# A bank pair tile is the box of its two banks and their halos
def pair_tiles(layout, masters, halo):
    tiles = {}
    for name, rect in block_rects(layout, masters, {"fakeram_256x64"}).items():
        match = re.search(r"g_pair\[(\d+)\]", name)
        if match is None:
            continue
        pair = int(match.group(1))
        tile = floorplan.grow(rect, halo)
        if pair in tiles:
            old = tiles[pair]
            tile = (min(old[0], tile[0]), min(old[1], tile[1]),
                    max(old[2], tile[2]), max(old[3], tile[3]))
        tiles[pair] = tile
    return {f"pair {pair}": rect for pair, rect in sorted(tiles.items())}


# Length of an interval left after the pieces are taken out
def uncovered(start, end, pieces):
    length = 0.0
    position = start
    for low, high in sorted(pieces):
        if high <= position:
            continue
        if low > position:
            length += min(low, end) - position
        position = max(position, high)
        if position >= end:
            break
    if position < end:
        length += end - position
    return length


# Two blocks face each other where their spans overlap across a gap that no
# third block closes along the whole overlap
def facing_gap(first, second, blocks):
    for axis in (0, 1):
        other = 1 - axis
        low = max(first[other], second[other])
        high = min(first[other + 2], second[other + 2])
        if high - low < MIN_FACING_UM:
            continue
        if first[axis + 2] <= second[axis]:
            near, far = first[axis + 2], second[axis]
        elif second[axis + 2] <= first[axis]:
            near, far = second[axis + 2], first[axis]
        else:
            continue
        pieces = []
        for rect in blocks:
            if rect is first or rect is second:
                continue
            start, end = max(rect[other], low), min(rect[other + 2], high)
            if rect[axis] < far and rect[axis + 2] > near and end > start:
                pieces.append((start, end))
        if uncovered(low, high, pieces) >= MIN_FACING_UM:
            corridor = [0.0] * 4
            corridor[axis], corridor[axis + 2] = near, far
            corridor[other], corridor[other + 2] = low, high
            return far - near, tuple(corridor)
    return None


def check_channels(layout, masters, halo, report):
    dbu = layout["dbu"]
    partitions = block_rects(layout, masters, set(PARTITIONS))
    tiles = pair_tiles(layout, masters, halo)
    report.check(len(tiles) == 16, TOP, "channels", f"{len(tiles)} bank pair tiles, not 16")
    blocks = list(partitions.values()) + list(tiles.values())
    named = sorted(partitions.items()) + list(tiles.items())
    top_cells = []
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master and standard_cell(component["master"]) and component["place"] is not None:
            x, y = component["place"][0] / dbu, component["place"][1] / dbu
            top_cells.append((x, y, master["size"][0] * master["size"][1]))
    widest = 0.0
    for at, (first_name, first) in enumerate(named):
        for second_name, second in named[at + 1:]:
            if first_name not in partitions and second_name not in partitions:
                continue
            found = facing_gap(first, second, blocks)
            if found is None:
                continue
            gap, corridor = found
            widest = max(widest, gap)
            report.figure(TOP, f"channel {first_name} to {second_name} um", gap)
            if gap > CHANNEL_LIMIT_UM + TOLERANCE:
                area = (corridor[2] - corridor[0]) * (corridor[3] - corridor[1])
                used = sum(a for x, y, a in top_cells
                           if corridor[0] <= x < corridor[2] and corridor[1] <= y < corridor[3])
                report.check(False, TOP, "channels",
                             f"{first_name} and {second_name} face each other across "
                             f"{gap:.1f} um, over {CHANNEL_LIMIT_UM:.0f} um (top cells fill "
                             f"{100.0 * used / area:.0f}% of that gap)")
    report.figure(TOP, "channel_widest_um", widest)


# ============================================================================
# Main
# ============================================================================

def pairs(values, what):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if not path:
            sys.exit(f"check_targets: {what} '{value}' is not LEVEL=PATH")
        found[level] = path
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Checks the layouts of every level against the specification's targets.")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LEVEL=PATH of a layout, once for each level")
    parser.add_argument("--settings", action="append", default=[],
                        help="LEVEL=PATH of a partition's flow settings, for its core")
    parser.add_argument("--tile-settings", required=True,
                        help="the tile's flow settings, for the halo of the banks")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    args = parser.parse_args()

    defs = pairs(args.defs, "--def")
    settings_paths = pairs(args.settings, "--settings")
    report = Report()
    masters = read_masters(args.lef)
    for level in PARTITIONS + (TOP,):
        if level not in masters and level != TOP:
            report.check(False, level, "inputs", "no LEF names this partition")
        path = defs.get(level)
        if not report.check(path and os.path.isfile(path), level, "inputs",
                            f"layout '{path}' cannot be read"):
            continue
        layout = read_def(path)
        unknown = {c["master"] for c in layout["components"].values()} - set(masters)
        if not report.check(not unknown, level, "inputs",
                            f"no LEF holds {sorted(unknown)[:3]}"):
            continue
        check_slvt(level, layout, report)
        check_layers(level, layout, report)
        if level in PARTITIONS:
            settings_path = settings_paths.get(level)
            if report.check(settings_path and os.path.isfile(settings_path), level, "inputs",
                            f"settings '{settings_path}' cannot be read"):
                check_utilization(level, layout, masters,
                                  floorplan.read_settings(settings_path), report)
            continue
        halo = float(floorplan.read_settings(args.tile_settings)["macro_halo"])
        width, height = check_outline(layout, report)
        check_pin_sides(layout, width, height, report)
        check_orientation(layout, report)
        check_channels(layout, masters, halo, report)

    for line in report.figures + report.faults:
        print(line)
    verdict = "FAIL" if report.faults else "PASS"
    print(f"targets: {verdict} ({len(report.faults)} faults)")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
