#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_table.py: partition port budgets against the tile's drivers
# ----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import os
import re
import sys
import textwrap

PARTITIONS = {"lzd_lane": "lane", "lzd_transposer": "transposer"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# A top register may be clocked this much ahead of a partition's mean
# arrival at FF; the plan's budget section derives it
CLOCK_OFFSET_PS = 20.0


class Faults(list):
    def check(self, ok, text):
        if not ok:
            self.append(text)
        return ok


# ============================================================================
# Constraints
# ============================================================================

# Port sets are read from "set NAME [get_ports ...]" lines and delays from
# set_input_delay and set_output_delay lines whose target is such a set or
# a get_ports of its own. The clock is the one that at_mean_arrival names.
def port_patterns(text):
    text = re.sub(r'-filter\s+"[^"]*"', "", text)
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", text)
    if not match:
        return None
    words = (match.group(1) or match.group(2)).split()
    return tuple(word.replace("\\", "") for word in words)


def read_sdc(path, faults):
    sets = {}
    clocks = {}
    groups = {}
    order = []
    if not faults.check(os.path.isfile(path), f"constraints {path} do not exist"):
        return []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
            if match:
                clocks[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set\s+(\w+)\s+(\[get_ports.*\])$", line)
            if match:
                sets[match.group(1)] = port_patterns(match.group(2))
                continue
            match = re.match(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.+)$",
                             line)
            if not match:
                faults.check(not line.startswith(("set_input_delay", "set_output_delay")),
                             f"{path}:{number}: delay line not understood: {line}")
                continue
            direction, clock_var, side, value, target = match.groups()
            target = target.strip()
            if target.startswith("$"):
                patterns = sets.get(target[1:])
            else:
                patterns = port_patterns(target)
            if not faults.check(patterns, f"{path}:{number}: port set {target} not understood"):
                continue
            if not faults.check(clock_var in clocks, f"{path}:{number}: ${clock_var} is no clock"):
                continue
            key = (patterns, direction)
            if key not in groups:
                groups[key] = {"patterns": patterns, "direction": direction,
                               "clock": clocks[clock_var]}
                order.append(key)
            try:
                groups[key][side] = float(value)
            except ValueError:
                faults.append(f"{path}:{number}: delay {value} is not a number")
    for key in order:
        group = groups[key]
        faults.check("min" in group and "max" in group,
                     f"{path}: ports {' '.join(group['patterns'])} lack a minimum or maximum delay")
    return [groups[key] for key in order]


# ============================================================================
# Top cells at the pins
# ============================================================================

def read_drivers(path, faults):
    rows = []
    if not faults.check(os.path.isfile(path), f"driver table {path} does not exist"):
        return rows
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["direction"] == "error":
                faults.append(f"{path}: {row['pin']} was not measured: {row['top_pin']}")
                continue
            rows.append(row)
    faults.check(rows, f"{path} holds no pins")
    return rows


def port_of(pin):
    return pin.split("/", 1)[1]


def matches(group, port):
    bare = re.sub(r"\[\d+\]$", "", port)
    return any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(bare, pattern)
               for pattern in group["patterns"])


def cell_label(cell):
    return "tile port" if cell == "port" else re.sub(r"_ASAP7_75t_\w+$", "", cell)


# Inputs: the launching cells, the least clock to output, the shortest
# path from the launching clock to the pin and the shortest route. Outputs:
# the cells that capture, and the shortest route.
def measure(group, rows, instances):
    found = [row for row in rows if row["instance"] in instances
             and row["direction"] == group["direction"] and matches(group, port_of(row["pin"]))]
    timed = [row for row in found if row["top_pin"] != "none"]
    result = {"pins": len(found), "timed": len(timed)}
    if not timed:
        return result
    result["cells"] = sorted({cell_label(row["top_cell"]) for row in timed})
    closest = min(timed, key=lambda row: float(row["distance_um"]))
    result["distance"] = float(closest["distance_um"])
    result["closest"] = closest["instance"]
    if group["direction"] == "input":
        paths = [float(row["to_output_ps"]) + float(row["cells_ps"]) + float(row["nets_ps"])
                 for row in timed]
        result["path"] = min(paths)
        result["to_output"] = min(float(row["to_output_ps"]) for row in timed)
    return result


# ============================================================================
# Flat timing
# ============================================================================

def read_flat(paths, faults):
    slack = {}
    for path in paths:
        if not faults.check(os.path.isfile(path), f"flat timing report {path} does not exist"):
            continue
        with open(path) as handle:
            text = handle.read()
        title = re.search(r"Flat timing of (\S+), mode (\w+), corner (\w+)", text)
        verdict = re.search(r"^\S+ (\w+) (\w+): (PASS|FAIL)", text, re.M)
        if not faults.check(title and verdict, f"{path} has no title or verdict"):
            continue
        mode, corner = title.group(2), title.group(3)
        faults.check(verdict.group(3) == "PASS", f"{path}: flat timing {mode} {corner} failed")
        section = re.search(r"Worst slack \(ps\)\n(.*?)\n\n", text, re.S)
        if not faults.check(section, f"{path} has no worst-slack table"):
            continue
        for line in section.group(1).splitlines()[1:]:
            words = line.split()
            if len(words) == 4 and words[1] == "boundary":
                try:
                    slack[(words[0], mode, corner)] = (float(words[2]), float(words[3]))
                except ValueError:
                    faults.append(f"{path}: unreadable slack line {line.strip()}")
    return slack


# ============================================================================
# Document
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def wrap(paragraph):
    return textwrap.wrap(paragraph, width=78, break_on_hyphens=False) + [""]


# Port names wrap over several lines of the first column, as in the other
# tables of the documents
def port_lines(group, width=46):
    names = [f"``{pattern.rstrip('*')}``" for pattern in group["patterns"]]
    lines = [""]
    for at, name in enumerate(names):
        word = name + ("," if at < len(names) - 1 else "")
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def group_rows(groups):
    rows = []
    for group in groups:
        found = group["measured"]
        if group["direction"] == "input":
            if "path" in found:
                top = f"{', '.join(found['cells'])}, {found['path']:.1f} ps"
            else:
                top = "untimed"
        else:
            top = ", ".join(found.get("cells", ["untimed"]))
        distance = f"{found['distance']:.1f}" if "distance" in found else "-"
        lines = port_lines(group)
        rows.append([lines[0], "in" if group["direction"] == "input" else "out", group["clock"],
                     f"{group['min']:.0f}", f"{group['max']:.0f}", top, distance])
        rows += [[line, "", "", "", "", "", ""] for line in lines[1:]]
    return rows


def write_rst(path, levels, slack, source):
    text = [
        ".. " + "=" * 76,
        ".. budgets.rst: partition port budgets, generated by scripts/budget_table.py",
        ".. " + "=" * 76,
        "",
        ".. This file is written by scripts/budget_table.py. Change the constraints or",
        ".. the script, not the table.",
        "",
        "Echinacea-LZD partition port budgets",
        "====================================",
        "",
    ]
    text += wrap(
        "Every path across a partition edge runs from a register to a wire in the top and "
        "on to a register, or between a register and a port of the tile through one port "
        "buffer. Each partition is hardened against the budgets of its own constraints, "
        "which count from its mean clock arrival. One lane set holds in all four lane "
        "placements. The maximum delays and the minimum delays are derived in "
        "``constraints/README.rst`` and in the plan's budget section.")
    text += wrap(
        f"The figures were taken from the {source}. The top side of an input is the cell "
        "that launches its shortest path at FF and the time from that cell's clock to the "
        "partition pin, with the 5% early derate. The top side of an output is the cell "
        "that captures it. The route is the shortest distance from such a cell to its "
        "pin over every placement. Every port is driven by ``BUFx4_ASAP7_75t_R`` and "
        "every output carries 5 fF in the partitions' constraints.")

    section = 1
    for level, name, groups in levels:
        title = f"{section}. {name.capitalize()} (``{level}``)"
        text += [title, "-" * len(title), ""]
        text += wrap(f"The {name}'s port groups in ``func`` are given in the following table. "
                     "Delays are in ps, routes in um.")
        text += rst_table(["Ports", "Dir", "Clock", "Min", "Max", "Top side at FF",
                           "Route"], group_rows(groups))
        text.append("")
        section += 1

    title = f"{section}. Flat timing of the placements"
    text += [title, "-" * len(title), ""]
    text += wrap(
        "The flat timing of the tile with its partitions confirms the lane set in each "
        "of the four placements, and the transposer's set. The worst slack of every path "
        "through an instance's data pins is given in the following table, setup at SS and "
        "hold at FF, in ps. The flat run reports one figure for each instance, not one for "
        "each port group, so the table does not tell which group sets it.")
    rows = []
    for instance in LANES + ("u_transposer",):
        cells = [f"``{instance}``"]
        for mode in MODES:
            setup = slack.get((instance, mode, "SS"))
            hold = slack.get((instance, mode, "FF"))
            cells += [f"{setup[0]:+.1f}" if setup else "-", f"{hold[1]:+.1f}" if hold else "-"]
        rows.append(cells)
    text += rst_table(["Instance", "Setup func", "Hold func", "Setup shift", "Hold shift"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the partitions' port budget table.")
    parser.add_argument("--sdc", action="append", required=True,
                        help="LEVEL=PATH, the functional constraints of a partition")
    parser.add_argument("--drivers", required=True, help="top cells at the partition pins")
    parser.add_argument("--flat", action="append", required=True,
                        help="a flat timing report of one mode and corner")
    parser.add_argument("--source", required=True, help="what the figures were taken from")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    faults = Faults()
    drivers = read_drivers(args.drivers, faults)
    levels = []
    for item in args.sdc:
        level, _, path = item.partition("=")
        if not faults.check(level in PARTITIONS and path, f"--sdc {item} is not LEVEL=PATH"):
            continue
        groups = read_sdc(path, faults)
        instances = {row["instance"] for row in drivers
                     if row["instance"].startswith("u_" + PARTITIONS[level])}
        faults.check(instances, f"the driver table has no instance of {level}")
        for group in groups:
            found = measure(group, drivers, instances)
            group["measured"] = found
            label = f"{level} {' '.join(group['patterns'])}"
            faults.check(found["pins"], f"{label}: no pin of the driver table matches")
            if group["direction"] != "input":
                continue
            if not faults.check("path" in found, f"{label}: no pin has a timed path from the top"):
                continue
            # The budget must stay below the shortest launch that the tile
            # gives, less the clock offset that the top may add. A negative
            # minimum is held to the same rule, so an input from a tile port
            # needs a port buffer and route of at least the offset less it.
            supported = found["path"] - CLOCK_OFFSET_PS
            faults.check(group["min"] <= supported,
                         f"{label}: minimum {group['min']:.0f} ps over the {supported:.1f} ps "
                         "that the tile's drivers support")
        levels.append((level, PARTITIONS[level], groups))

    slack = read_flat(args.flat, faults)
    for instance in LANES + ("u_transposer",):
        for mode in MODES:
            for corner in CORNERS:
                value = slack.get((instance, mode, corner))
                if faults.check(value, f"no flat slack of {instance} in {mode} at {corner}"):
                    side = 0 if corner == "SS" else 1
                    faults.check(value[side] >= 0, f"{instance} {mode} {corner}: flat slack "
                                 f"{value[side]:.1f} ps")

    if faults:
        for fault in faults:
            print(f"budget table: FAIL {fault}")
        print(f"budget table: FAIL ({len(faults)} faults)")
        sys.exit(1)
    write_rst(args.rst, levels, slack, args.source)
    for level, name, groups in levels:
        for group in groups:
            print(f"{level:15s} {group['direction']:6s} {group['min']:5.0f} {group['max']:5.0f}  "
                  f"{' '.join(group['patterns'])}")
    print(f"budget table: PASS ({sum(len(groups) for _, _, groups in levels)} port groups)")


if __name__ == "__main__":
    main()
