#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

TOLERANCE = 0.06

# Settings are plain Tcl, so tclsh reads them and prints one fact a line
SETTINGS_DUMP = r"""
source [lindex $argv 0]
proc expand {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}
puts "die [join $die_area]"
puts "core [join $core_area]"
puts "utilization $utilization $utilization_range"
puts "top_layer $top_layer"
puts "signal_layers $signal_layers"
puts "supply_layers [join $supply_layers]"
puts "macro_halo $macro_halo"
foreach {master orients} $macro_orients {
  puts "orients $master [join $orients]"
}
puts "pin_facing [join $pin_facing]"
puts "pin_clearance $pin_clearance"
foreach {master formula places} $macro_groups {
  foreach place $places {
    puts "macro $master [join $place]"
  }
}
foreach group $pin_groups {
  lassign $group edge layer position from to patterns
  puts "pins $edge $layer $position $from $to [join [expand $patterns]]"
}
foreach domain $scan_chains {
  lassign $domain clock indices
  puts "chains $clock [join $indices]"
}
puts "async [join $scan_async_inputs]"
if {[info exists channel_max]} {
  foreach pair $channel_pairs {
    puts "channel $channel_max [join $pair]"
  }
}
"""


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, name, detail):
        if not ok:
            self.items.append(f"{name}: {detail}")
        return ok


def read_settings(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SETTINGS_DUMP)
    try:
        text = subprocess.run(["tclsh", script.name, path], text=True, capture_output=True)
    finally:
        os.unlink(script.name)
    if text.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {text.stderr.strip()}")
    settings = {"macros": [], "pins": [], "chains": [], "async": []}
    for line in text.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "macro":
            master, index, x, y, orient = values
            settings["macros"].append((master, int(index), float(x), float(y), orient))
        elif key == "pins":
            edge, layer, position, start, end = values[:5]
            settings["pins"].append((edge, layer, float(position), float(start),
                                     float(end), values[5:]))
        elif key == "chains":
            settings["chains"].append((values[0], [int(v) for v in values[1:]]))
        elif key in ("die", "core"):
            settings[key] = [float(v) for v in values]
        elif key == "utilization":
            settings["utilization"] = (float(values[0]), float(values[1])) if values else None
        elif key == "channel":
            settings.setdefault("channels", []).append((float(values[0]), values[1], values[2]))
        elif key == "orients":
            settings.setdefault("orients", {})[values[0]] = values[1:]
        elif key in ("pin_facing", "supply_layers", "async"):
            settings[key] = values
        else:
            settings[key] = values[0] if values else ""
    return settings


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append([float(v) for v in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def def_statements(path):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            for word in line.replace("\\[", "[").replace("\\]", "]").split():
                if section is None:
                    statement.append(word)
                    if word == ";":
                        yield None, statement
                        if statement[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                            "BLOCKAGES", "SCANCHAINS", "GROUPS", "VIAS",
                                            "REGIONS", "FILLS", "NONDEFAULTRULES",
                                            "PROPERTYDEFINITIONS"):
                            section = statement[0]
                        statement = []
                    continue
                if word == "END" and not statement:
                    statement = ["END"]
                    continue
                if statement == ["END"]:
                    section = None
                    statement = []
                    continue
                statement.append(word)
                if word == ";":
                    yield section, statement
                    statement = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "route_layers": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                layout["die_points"] = list(zip(points[0::2], points[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
            layout["components"][name] = {"master": master, "place": place}
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "layer": None, "rect": None, "place": None,
                   "direction": None}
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
                    pin["place"] = (float(words[at + 2]), float(words[at + 3]),
                                    words[at + 5])
            layout["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    layout["route_layers"].add(words[position + 1])
            layout["nets"][words[1]] = connections
        elif section == "SPECIALNETS" and words[0] == "-":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                    layout["special_layers"].add(words[position + 1])
    return layout


# ============================================================================
# Geometry
# ============================================================================

def placed_rect(size, place, dbu):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def as_points(values):
    if len(values) == 4:
        lx, ly, ux, uy = values
        return [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
    return list(zip(values[0::2], values[1::2]))


def inside_polygon(x, y, points):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
    return crossings % 2 == 1


# Area of the union of rectangles within a rectilinear outline, summed over
# the slabs that their edges and the outline's corners cut
def clipped_area(rects, points):
    xs = sorted({p[0] for p in points} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({p[1] for p in points} | {r[1] for r in rects} | {r[3] for r in rects})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        xm = (x1 + x2) / 2
        column = [r for r in rects if r[0] <= xm <= r[2]]
        if not column:
            continue
        for y1, y2 in zip(ys, ys[1:]):
            ym = (y1 + y2) / 2
            if any(r[1] <= ym <= r[3] for r in column) and inside_polygon(xm, ym, points):
                area += (x2 - x1) * (y2 - y1)
    return area


# The side of an unrotated macro that holds its signal pins
def pin_side(master):
    width, height = master["size"]
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for lx, ly, ux, uy in pin["rects"]:
            distances = {"west": lx, "east": width - ux, "south": ly, "north": height - uy}
            sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def oriented_side(side, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    return side


DEF_ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
DEF_ORIENTS_BACK = {v: k for k, v in DEF_ORIENTS.items()}


# ============================================================================
# Netlist tracing
# ============================================================================

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.masters[self.layout["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                if self.layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                if self.layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    yield ("PIN", pin)
            elif self.direction(inst, pin) == "INPUT":
                yield (inst, pin)

    def single_input(self, inst):
        master = self.master(inst)
        inputs = [p for p, d in master["pins"].items()
                  if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    # Clock root of a flop: back through buffers, inverters and clock gates
    def clock_root(self, inst, pin="CLK"):
        for _ in range(64):
            net = self.pin_net.get((inst, pin))
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            inst, out_pin = source
            if inst == "PIN":
                return out_pin
            master_name = self.layout["components"][inst]["master"]
            if master_name.startswith("ICG"):
                pin = "CLK"
            else:
                pin = self.single_input(inst)
                if pin is None:
                    return None
        return None

    # Scan inputs and scan_out ports that a net reaches through buffers
    # and inverters; a sound chain link reaches exactly one
    def scan_sinks(self, net):
        found = []
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif (self.layout["components"][inst]["master"].startswith(("BUF", "INV", "HB"))
                      or (inst.startswith("scan_out_gate_") and pin == "A")):
                    # A chain ends on its AND gate with scan_en before scan_out
                    outputs = [p for p, d in self.master(inst)["pins"].items()
                               if d["direction"] == "OUTPUT"]
                    if outputs and (inst, outputs[0]) in self.pin_net:
                        stack.append(self.pin_net[(inst, outputs[0])])
        return found

    def first_stage(self, inst, clock, async_inputs):
        net = self.pin_net.get((inst, "D"))
        for _ in range(64):
            if net is None:
                return False
            source = self.driver(net)
            if source is None:
                return False
            src, pin = source
            if src == "PIN":
                return pin in async_inputs
            master_name = self.layout["components"][src]["master"]
            if re.match(r"(SDF|DFF|DHL|DLL)", master_name):
                return self.clock_root(src) != clock
            single = self.single_input(src)
            if single is None:
                return False
            net = self.pin_net.get((src, single))
        return False


# ============================================================================
# Pin order
# ============================================================================

EDGES = ("west", "east", "south", "north")
PROBE = 0.5


def expand_ports(patterns):
    names = []
    for pattern in patterns:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(pattern)
    return names


# One group a line, 'group edge layer ports', read here on its own rather
# than through the settings that placed the pins
def read_pin_order(path, failures):
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not failures.check(len(words) >= 4 and words[1] in EDGES, "pin order",
                                  f"{path} line {number} is no 'group edge layer ports' line"):
                continue
            groups.append((words[0], words[1], words[2], expand_ports(words[3:])))
    failures.check(groups, "pin order", f"{path} holds no pin group")
    return groups


# Each group of the file takes the span of the settings' group with the
# same ports
def order_groups(file_groups, settings_groups, failures):
    groups = []
    for name, edge, layer, ports in file_groups:
        spans = [(start, end) for _, _, _, start, end, names in settings_groups
                 if set(names) == set(ports)]
        if failures.check(len(spans) == 1, "pin order",
                          f"group {name} has no span of its own in the settings"):
            groups.append((name, edge, layer, spans[0][0], spans[0][1], ports))
    return groups


# Every pin of a group lies on its layer, on an edge that faces the group's
# way, and further from the span's first end than the pin before it
def check_pin_order(groups, layout, die, failures):
    dbu = layout["dbu"]
    seen = set()
    for name, edge, layer, start, end, ports in groups:
        last = None
        for port in ports:
            failures.check(port not in seen, "pin order", f"{port} is in two groups")
            seen.add(port)
            pin = layout["pins"].get(port)
            if not failures.check(pin is not None and pin["place"] is not None, "pin order",
                                  f"{port} of group {name} is not placed"):
                continue
            x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
            x1, y1, x2, y2 = (x + pin["rect"][0] / dbu, y + pin["rect"][1] / dbu,
                              x + pin["rect"][2] / dbu, y + pin["rect"][3] / dbu)
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            outward = {"west": (x1 - PROBE, middle_y), "east": (x2 + PROBE, middle_y),
                       "south": (middle_x, y1 - PROBE), "north": (middle_x, y2 + PROBE)}[edge]
            failures.check(inside_polygon(middle_x, middle_y, die)
                           and not inside_polygon(*outward, die), "pin order",
                           f"{port} does not lie on an edge that faces {edge}")
            failures.check(pin["layer"] == layer, "pin order",
                           f"{port} is on {pin['layer']}, group {name} on {layer}")
            along = middle_y if edge in ("west", "east") else middle_x
            if last is not None:
                failures.check((along - last[1]) * (end - start) > 0, "pin order",
                               f"{port} at {along:.3f} lies before {last[0]} at {last[1]:.3f}, "
                               f"against the order of group {name}")
            last = (port, along)
    for port, pin in layout["pins"].items():
        if port in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        failures.check(port in seen, "pin order", f"{port} is in no group of the pin order")


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against its flow settings.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF files, such as partition abstracts")
    parser.add_argument("--pins", help="pin order file; default the settings' file with "
                        "the suffix .pins, where it exists")
    args = parser.parse_args()
    if args.pins is None:
        beside = os.path.splitext(args.settings)[0] + ".pins"
        args.pins = beside if os.path.isfile(beside) else None

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    masters = {}
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef",
                 "fakeram_256x64.lef"):
        read_lef(os.path.join(lef_dir, name), masters)
    for path in args.lef:
        read_lef(path, masters)

    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    failures = Failures()
    figures = {}
    components = layout["components"]

    for name, component in components.items():
        failures.check(component["master"] in masters, "masters",
                       f"{name} is a {component['master']}, which no LEF holds")
    if failures.items:
        report(args.level, figures, failures)

    # Outline
    die = [(x / dbu, y / dbu) for x, y in layout["die_points"]]
    if len(die) == 2:
        die = as_points([die[0][0], die[0][1], die[1][0], die[1][1]])
    expected_die = as_points(settings["die"])
    same = len(die) == len(expected_die) and all(
        abs(a[0] - b[0]) < TOLERANCE and abs(a[1] - b[1]) < TOLERANCE
        for a, b in zip(sorted(die), sorted(expected_die)))
    failures.check(same, "outline",
                   f"die {die} is not the settings' {expected_die}")
    core = as_points(settings["core"])
    core_area = polygon_area(core)
    figures["core_area_um2"] = core_area

    # Macros and blocks
    halo = float(settings["macro_halo"])
    blocks = {}
    for master, index, x, y, orient in settings["macros"]:
        candidates = [n for n, c in components.items() if c["master"] == master]
        blocks.setdefault(master, candidates)
    placed_blocks = []
    for master, names in blocks.items():
        expected_orients = {DEF_ORIENTS[o] for o in settings["orients"].get(master, [])}
        wanted = [m for m in settings["macros"] if m[0] == master]
        failures.check(len(names) == len(wanted), "macros",
                       f"{len(names)} instances of {master}, {len(wanted)} in the settings")
        for name in names:
            place = components[name]["place"]
            if not failures.check(place is not None, "macros", f"{name} is not placed"):
                continue
            rect = placed_rect(masters[master]["size"], place, dbu)
            placed_blocks.append((name, master, rect, place[2]))
            failures.check(place[2] in expected_orients, "orientation",
                           f"{name} is {place[2]}, allowed {sorted(expected_orients)}")
            failures.check(all(inside_polygon(px, py, core) or
                               any(abs(px - cx) < TOLERANCE and abs(py - cy) < TOLERANCE
                                   for cx, cy in core)
                               for px, py in ((rect[0] + 1e-3, rect[1] + 1e-3),
                                              (rect[2] - 1e-3, rect[1] + 1e-3),
                                              (rect[0] + 1e-3, rect[3] - 1e-3),
                                              (rect[2] - 1e-3, rect[3] - 1e-3))),
                           "macros", f"{name} leaves the core")
        placed_here = sorted((round(r[0], 2), round(r[1], 2), DEF_ORIENTS_BACK[o])
                             for n, m, r, o in placed_blocks if m == master)
        expected_here = sorted((round(x, 2), round(y, 2), o) for m, i, x, y, o in wanted)
        for got, want in zip(placed_here, expected_here):
            failures.check(abs(got[0] - want[0]) < 0.2 and abs(got[1] - want[1]) < 0.2
                           and got[2] == want[2], "macro places",
                           f"{master} at {got}, the settings give {want}")

    # Keep-outs: no two blocks closer than a halo, no cell in a halo
    for at, (name_a, _, rect_a, _) in enumerate(placed_blocks):
        for name_b, _, rect_b, _ in placed_blocks[at + 1:]:
            failures.check(not overlap(grow(rect_a, halo - TOLERANCE), rect_b), "keep-out",
                           f"{name_a} and {name_b} are closer than the halo of {halo} um")
    block_names = {b[0] for b in placed_blocks}
    halo_hits = 0
    cell_area = 0.0
    cell_count = 0
    for name, component in components.items():
        if name in block_names:
            continue
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            failures.check(False, "macros", f"{name} is a block that the settings do not place")
            continue
        if component["place"] is None:
            failures.check(False, "placement", f"{name} is not placed")
            continue
        rect = placed_rect(master["size"], component["place"], dbu)
        for block_name, _, block_rect, _ in placed_blocks:
            if overlap(rect, grow(block_rect, halo - TOLERANCE)):
                halo_hits += 1
                if halo_hits <= 5:
                    failures.check(False, "keep-out", f"{name} lies in the halo of {block_name}")
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_area += master["size"][0] * master["size"][1]
        cell_count += 1
    failures.check(halo_hits == 0, "keep-out", f"{halo_hits} cells in macro halos")

    # Utilization: cells over the core less macros and their halos
    blocked = clipped_area([grow(rect, halo) for _, _, rect, _ in placed_blocks], core)
    free_area = core_area - blocked
    utilization = 100.0 * cell_area / free_area
    figures.update(cells=cell_count, cell_area_um2=cell_area, free_area_um2=free_area,
                   utilization_pct=utilization)
    if settings["utilization"] is not None:
        target, allowed = settings["utilization"]
        failures.check(abs(utilization - target) <= allowed, "utilization",
                       f"{utilization:.1f}% against {target:.0f}% +- {allowed:.0f}")

    # Macro pins face logic across a clear channel
    clearance = float(settings["pin_clearance"])
    for name, master, rect, orient in placed_blocks:
        if master not in settings["pin_facing"]:
            continue
        side = oriented_side(pin_side(masters[master]), orient)
        if side == "west":
            probe = (rect[0] - clearance, rect[1], rect[0], rect[3])
        elif side == "east":
            probe = (rect[2], rect[1], rect[2] + clearance, rect[3])
        elif side == "south":
            probe = (rect[0], rect[1] - clearance, rect[2], rect[1])
        else:
            probe = (rect[0], rect[3], rect[2], rect[3] + clearance)
        clear = clipped_area([probe], core) > 0.99 * (probe[2] - probe[0]) * (probe[3] - probe[1])
        clear = clear and not any(overlap(probe, other) for other_name, _, other, _ in placed_blocks
                                  if other_name != name)
        failures.check(clear, "pin side",
                       f"{name} has its pins on the {side}, without {clearance} um of logic there")

    # Channels between stacked partitions
    rects = {name: rect for name, _, rect, _ in placed_blocks}
    for limit, first, second in settings.get("channels", []):
        if not failures.check(first in rects and second in rects, "channels",
                              f"{first} or {second} is not placed"):
            continue
        a, b = rects[first], rects[second]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        figures[f"channel_{first}_{second}_um"] = gap
        failures.check(gap <= limit + TOLERANCE, "channels",
                       f"{first} and {second} are {gap:.2f} um apart, over {limit}")

    # Pins
    grouped = {}
    for edge, layer, position, start, end, names in settings["pins"]:
        for name in names:
            failures.check(name not in grouped, "pins", f"{name} is in two pin groups")
            grouped[name] = edge
            pin = layout["pins"].get(name)
            if not failures.check(pin is not None and pin["place"] is not None, "pins",
                                  f"{name} is not placed"):
                continue
            x = pin["place"][0] / dbu
            y = pin["place"][1] / dbu
            rect = [v / dbu for v in pin["rect"]]
            if edge in ("west", "east"):
                across = [x + rect[0], x + rect[2]]
                along = y
            else:
                across = [y + rect[1], y + rect[3]]
                along = x
            failures.check(min(abs(a - position) for a in across) < TOLERANCE, "pin sides",
                           f"{name} is not on the {edge} edge at {position}")
            failures.check(min(start, end) - TOLERANCE <= along <= max(start, end) + TOLERANCE,
                           "pin sides", f"{name} at {along:.3f} is outside {start} to {end}")
            failures.check(pin["layer"] == layer, "pin layers",
                           f"{name} is on {pin['layer']}, not {layer}")
    for name in layout["pins"]:
        if name in ("VDD", "VSS") or layout["pins"][name]["net"] in ("VDD", "VSS"):
            continue
        failures.check(name in grouped, "pins", f"{name} is in no pin group")

    # Pin order, from the level's order file where it has one
    if args.pins:
        groups = order_groups(read_pin_order(args.pins, failures), settings["pins"], failures)
    else:
        groups = [(f"{edge} {at}", edge, layer, start, end, names)
                  for at, (edge, layer, position, start, end, names) in enumerate(settings["pins"])]
    check_pin_order(groups, layout, die, failures)

    # Routing layers, against the specification's limits where they exist
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    top = layer_number(settings["top_layer"])
    supply_top = max(layer_number(layer) for layer in settings["supply_layers"])
    limits_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                               f"{args.level}.limits.toml")
    if os.path.exists(limits_path):
        with open(limits_path, "rb") as handle:
            routing = tomllib.load(handle).get("routing", {})
        if "top_layer" in routing:
            failures.check(settings["top_layer"] == routing["top_layer"], "routing layers",
                           f"settings route to {settings['top_layer']}, the limits to "
                           f"{routing['top_layer']}")
        if "top_supply_layer" in routing:
            failures.check(f"M{supply_top}" == routing["top_supply_layer"], "routing layers",
                           f"the grid reaches M{supply_top}, the limits "
                           f"{routing['top_supply_layer']}")
    failures.check(settings["signal_layers"].split("-")[-1] == settings["top_layer"],
                   "routing layers", f"signal layers {settings['signal_layers']} do not end "
                   f"at {settings['top_layer']}")
    for name, pin in layout["pins"].items():
        if pin["layer"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        failures.check(layer_number(pin["layer"]) <= top, "routing layers",
                       f"pin {name} is on {pin['layer']}, above {settings['top_layer']}")
    for layer in layout["route_layers"]:
        failures.check(layer_number(layer) <= top, "routing layers",
                       f"signal wires on {layer}, above {settings['top_layer']}")
    for layer in layout["special_layers"]:
        failures.check(layer_number(layer) <= supply_top, "routing layers",
                       f"supply wires on {layer}, above M{supply_top}")

    # Scan chains, traced through the netlist from scan_in to scan_out
    netlist = Netlist(layout, masters)
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items()
             if re.match(r"(DFF|DHL|DLL)", c["master"])]
    failures.check(not plain, "scan", f"{len(plain)} flops without scan, such as "
                   f"{plain[0] if plain else ''}")
    chained = set()
    chain_count = 0
    for clock, indices in settings["chains"]:
        for index in indices:
            chain_count += 1
            chain = trace_chain(netlist, index, failures)
            if chain is None:
                continue
            roots = {netlist.clock_root(inst) for inst in chain}
            failures.check(roots == {clock}, "scan clocks",
                           f"chain {index} has flops of {sorted(map(str, roots))}, not {clock} alone")
            failures.check(not netlist.first_stage(chain[-1], clock, settings["async"]),
                           "scan ends", f"chain {index} ends on the first synchronizer stage "
                           f"{chain[-1]}")
            repeated = chained.intersection(chain)
            failures.check(not repeated, "scan", f"chain {index} shares flops with another")
            chained.update(chain)
            figures[f"chain_{index}_flops"] = len(chain)
    figures["chains"] = chain_count

    # Every clock gate must pass the clock in shift, so its SE follows scan_en
    gates = [n for n, c in components.items() if c["master"].startswith("ICG")]
    stuck = [n for n in gates if netlist.clock_root(n, "SE") != "scan_en"]
    figures["clock_gates"] = len(gates)
    failures.check(not stuck, "scan enable", f"{len(stuck)} clock gates have SE off scan_en, "
                   f"such as {stuck[0] if stuck else ''}")
    figures["scan_flops"] = len(flops)
    failures.check(chained == flops, "scan",
                   f"{len(flops - chained)} scan flops are in no chain")

    report(args.level, figures, failures)


def trace_chain(netlist, index, failures):
    name = f"scan_in[{index}]"
    pin = netlist.layout["pins"].get(name)
    if not failures.check(pin is not None, "scan", f"no port {name}"):
        return None
    net = pin["net"]
    chain = []
    seen = set()
    while True:
        sinks = netlist.scan_sinks(net)
        if not failures.check(len(sinks) == 1, "scan",
                              f"chain {index} reaches {len(sinks)} scan inputs after "
                              f"{len(chain)} flops"):
            return None
        inst, pin_name = sinks[0]
        if inst == "PIN":
            failures.check(pin_name == f"scan_out[{index}]", "scan",
                           f"chain {index} reaches {pin_name}")
            failures.check(len(chain) > 0, "scan", f"chain {index} holds no flop")
            return chain
        if not failures.check(inst not in seen, "scan", f"chain {index} loops at {inst}"):
            return None
        seen.add(inst)
        chain.append(inst)
        net = netlist.pin_net.get((inst, "QN"))
        if not failures.check(net is not None, "scan", f"{inst} drives no net"):
            return None


def report(level, figures, failures):
    for key, value in figures.items():
        text = f"{value:.1f}" if isinstance(value, float) else str(value)
        print(f"{level}: {key} = {text}")
    for item in failures.items:
        print(f"{level}: FAIL {item}")
    print(f"{level}: {'FAIL' if failures.items else 'PASS'} "
          f"({len(failures.items)} faults)")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
