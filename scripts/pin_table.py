#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py: pin tables by edge from the routed tile
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

BEGIN = ".. begin pin tables"
END = ".. end pin tables"
AXIS = {"west": ("x", "y"), "east": ("x", "y"), "south": ("y", "x"), "north": ("y", "x")}
EDGE_ORDER = ("west", "south", "east", "north")


# ============================================================================
# Pins
# ============================================================================

# Place of each pin: its outer side across the edge, its centre along it,
# its layer and its size across and along
def pin_places(layout, groups):
    dbu = layout["dbu"]
    places = {}
    for name, edge, layer, start, end, ports in groups:
        for port in ports:
            pin = layout["pins"][port]
            x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
            x1, y1 = x + pin["rect"][0] / dbu, y + pin["rect"][1] / dbu
            x2, y2 = x + pin["rect"][2] / dbu, y + pin["rect"][3] / dbu
            outer = {"west": x1, "east": x2, "south": y1, "north": y2}[edge]
            if edge in ("west", "east"):
                places[port] = (outer, (y1 + y2) / 2, pin["layer"], x2 - x1, y2 - y1)
            else:
                places[port] = (outer, (x1 + x2) / 2, pin["layer"], y2 - y1, x2 - x1)
    return places


# Consecutive bits of one bus in the group's order become one row
def port_rows(ports):
    rows = []
    for order, port in enumerate(ports, 1):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (port, None)
        if rows and bit is not None and rows[-1]["base"] == base and rows[-1]["last_bit"] is not None \
                and abs(bit - rows[-1]["last_bit"]) == 1 \
                and (rows[-1]["step"] is None or bit - rows[-1]["last_bit"] == rows[-1]["step"]):
            row = rows[-1]
            row["step"] = bit - row["last_bit"]
            row["last_bit"] = bit
            row["last"] = order
            row["ports"].append(port)
            continue
        rows.append({"base": base, "first_bit": bit, "last_bit": bit, "step": None,
                     "first": order, "last": order, "ports": [port]})
    return rows


def row_name(row):
    if row["first_bit"] is None:
        return row["base"]
    if row["first_bit"] == row["last_bit"]:
        return f"{row['base']}[{row['first_bit']}]"
    return f"{row['base']}[{row['first_bit']}:{row['last_bit']}]"


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edge_title(edge, axis, position, outline):
    outer = {"west": min(p[0] for p in outline), "east": max(p[0] for p in outline),
             "south": min(p[1] for p in outline), "north": max(p[1] for p in outline)}[edge]
    where = "outer edge" if abs(position - outer) < 1e-3 else "notch edge"
    return f"{edge.capitalize()}-facing {where} at {axis} = {position:.2f} um"


def wrap(paragraph):
    return textwrap.wrap(paragraph, width=78, break_on_hyphens=False) + [""]


def sizes(values):
    return " or ".join(f"{value:.3f}" for value in sorted({round(v, 3) for v in values}))


def tables(groups, places, outline, source, section):
    edges = {}
    for group in groups:
        name, edge, layer, start, end, ports = group
        index = 0 if edge in ("west", "east") else 1
        outer = places[ports[0]][0]
        position = min({point[index] for point in outline}, key=lambda value: abs(value - outer))
        edges.setdefault((edge, position), []).append(group)

    text = [BEGIN, ""]
    text += [".. " + line for line in textwrap.wrap(
        "The pin tables are written by scripts/pin_table.py (make pin-table) from the routed "
        "tile. Change the pin order file or the script, not the tables.", width=75)]
    text.append("")
    text += wrap(f"The tables were written from {source}. Each edge gives its pin groups in "
                 "the order of the pin order file, and each row one port or a run of bits of a "
                 "bus in the order written. The order counts the pins of a group from the "
                 "first end of its span, and the positions are the pin centres along the edge, "
                 "of the first and the last pin of the row.")
    number = 0
    for edge in EDGE_ORDER:
        for (facing, position), members in sorted(edges.items()):
            if facing != edge:
                continue
            number += 1
            across, along = AXIS[edge]
            title = f"{section}.{number} {edge_title(edge, across, position, outline)}"
            ports = [port for group in members for port in group[5]]
            depth = sizes(places[port][3] for port in ports)
            width = sizes(places[port][4] for port in ports)
            inset = sizes(abs(places[port][0] - position) for port in ports)
            text += [title, "~" * len(title), ""]
            where = "on the edge" if inset == "0.000" else f"{inset} um inside it"
            text += wrap(f"The {len(ports)} pins of this edge are {depth} um deep and {width} "
                         f"um wide, and their outer sides lie {where}. They are listed below, "
                         f"with positions in {along}.")
            rows = []
            for name, _, layer, start, end, group_ports in members:
                for row in port_rows(group_ports):
                    first = places[row["ports"][0]][1]
                    last = places[row["ports"][-1]][1]
                    order = str(row["first"]) if row["first"] == row["last"] \
                        else f"{row['first']} to {row['last']}"
                    span = f"{first:.3f}" if row["first"] == row["last"] \
                        else f"{first:.3f} to {last:.3f}"
                    rows.append([name, f"``{row_name(row)}``", layer, order, span])
            text += rst_table(["Group", "Port", "Layer", "Order", "Position (um)"], rows)
            text.append("")
    text.append(END)
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the tile's pin tables by edge.")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed tile")
    parser.add_argument("--settings", required=True, help="the tile's flow settings")
    parser.add_argument("--pins", required=True, help="the pin order file")
    parser.add_argument("--source", required=True, help="what the positions were taken from")
    parser.add_argument("--rst", required=True, help="document whose pin tables are replaced")
    parser.add_argument("--section", required=True, help="number of the section that holds them")
    args = parser.parse_args()

    failures = floorplan.Failures()
    settings = floorplan.read_settings(args.settings)
    groups = floorplan.order_groups(floorplan.read_pin_order(args.pins, failures),
                                    settings["pins"], failures)
    layout = floorplan.read_def(args.def_path)
    dbu = layout["dbu"]
    outline = [(x / dbu, y / dbu) for x, y in layout["die_points"]]
    floorplan.check_pin_order(groups, layout, outline, failures)
    if failures.items:
        for item in failures.items:
            print(f"pin table: FAIL {item}")
        print(f"pin table: FAIL ({len(failures.items)} faults), {args.rst} is left as it was")
        sys.exit(1)

    places = pin_places(layout, groups)
    with open(args.rst) as handle:
        document = handle.read().split("\n")
    if BEGIN not in document or END not in document:
        sys.exit(f"pin table: FAIL {args.rst} has no lines '{BEGIN}' and '{END}'")
    start, end = document.index(BEGIN), document.index(END)
    document[start:end + 1] = tables(groups, places, outline, args.source, args.section)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(document))
    pins = sum(len(group[5]) for group in groups)
    print(f"pin table: PASS ({pins} pins in {len(groups)} groups, {args.rst})")


if __name__ == "__main__":
    main()
