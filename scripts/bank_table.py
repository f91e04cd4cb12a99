#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_table.py: bank distances, read-path slack and latency
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_targets import read_def  # noqa: E402

BANKS = 32
PAIRS = 16
BANK_MASTER = "fakeram_256x64"
TRANSPOSER = "lzd_transposer"
ROOT_CELLS = re.compile(r"^u_write_net\.edge_")
STAGES = ("distribution", "cluster", "bank", "pair")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")


class Faults(list):
    def check(self, ok, text):
        if not ok:
            self.append(text)
        return ok


def placed_point(master, place, point, dbu):
    width, height = master["size"]
    x, y, orient = place
    x, y = x / dbu, y / dbu
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    raise ValueError(f"orientation {orient} is not read here")


def pin_centre(master, pin):
    rects = master["pins"][pin]["rects"]
    return (sum((r[0] + r[2]) / 2 for r in rects) / len(rects),
            sum((r[1] + r[3]) / 2 for r in rects) / len(rects))


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Inputs
# ============================================================================

def read_geometry(def_path, lefs, faults):
    masters = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"):
        floorplan.read_lef(os.path.join(lef_dir, name), masters)
    for path in lefs:
        floorplan.read_lef(path, masters)
    layout = read_def(def_path)
    dbu = layout["dbu"]

    banks = {}
    root = []
    transposer = None
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        place = component["place"]
        if master is None or place is None:
            continue
        if component["master"] == BANK_MASTER:
            match = re.search(r"g_pair\[(\d+)\].*g_half\[(\d+)\]", name)
            if faults.check(match, f"bank {name} has no pair and half in its name"):
                bank = 16 * int(match.group(2)) + int(match.group(1))
                pins = [placed_point(master, place, pin_centre(master, pin), dbu)
                        for pin, data in master["pins"].items()
                        if data["use"] not in ("POWER", "GROUND") and data["rects"]]
                banks[bank] = (name, centroid(pins))
        elif component["master"] == TRANSPOSER:
            transposer = (master, place)
        elif ROOT_CELLS.match(name):
            width, height = master["size"]
            root.append((place[0] / dbu + width / 2, place[1] / dbu + height / 2))

    faults.check(len(banks) == BANKS, f"{len(banks)} banks in {def_path}, not {BANKS}")
    faults.check(root, f"no write network edge registers (u_write_net.edge_*) in {def_path}")
    faults.check(transposer, f"no {TRANSPOSER} instance in {def_path}")
    read_pins = {}
    if transposer:
        master, place = transposer
        for pair in range(PAIRS):
            names = [f"rd_data[{bit}]" for bit in range(64 * pair, 64 * pair + 64)]
            missing = [n for n in names if n not in master["pins"]]
            if faults.check(not missing, f"{TRANSPOSER} has no pin {missing[:1]}"):
                read_pins[pair] = centroid([placed_point(master, place, pin_centre(master, n), dbu)
                                            for n in names])
    return banks, centroid(root) if root else None, read_pins


def read_slack(paths, faults):
    rows = {}
    for path in paths:
        if not faults.check(os.path.isfile(path), f"read-path slack {path} does not exist"):
            continue
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    key = (int(row["bank"]), row["corner"], row["side"], row["stage"])
                    slack = float(row["slack_ps"])
                except (KeyError, TypeError, ValueError):
                    faults.check(False, f"{path}: unreadable row {row}")
                    continue
                if key not in rows or slack < rows[key]:
                    rows[key] = slack
    for bank in range(BANKS):
        for corner in CORNERS:
            for side in SIDES:
                missing = [s for s in STAGES if (bank, corner, side, s) not in rows]
                faults.check(not missing, f"bank {bank} has no {side} slack at {corner} for "
                             f"{', '.join(missing)}")
    return rows


# Worst slack of a bank at one corner and side, and the stage that gives it
def worst(rows, bank, corner, side):
    found = [(slack, stage) for (b, c, s, stage), slack in rows.items()
             if b == bank and c == corner and s == side]
    return min(found) if found else None


# The latency file names its columns on a line that starts with "bank",
# which may be a comment, and has a row of cycle counts for each bank. Every
# count of every bank must be equal.
def read_latency(path, faults):
    if not faults.check(os.path.isfile(path), f"latency table {path} does not exist"):
        return [], {}, ""
    header = None
    rows = []
    netlists = ""
    with open(path) as handle:
        for line in handle:
            words = line.lstrip("#").split()
            if not words:
                continue
            if header is None and words[0] == "bank":
                header = words
            elif line.startswith("#") and words[0] == "netlists:":
                netlists = " ".join(words[1:])
            elif not line.startswith("#"):
                rows.append(words)
    if not faults.check(header, f"{path} has no header line that starts with bank"):
        return [], {}, netlists
    columns = header[1:]
    values = {}
    for words in rows:
        if not faults.check(len(words) == len(header), f"{path}: row {words} does not fit the header"):
            continue
        row = dict(zip(header, words))
        try:
            values[int(row["bank"])] = [int(row[name]) for name in columns]
        except ValueError:
            faults.check(False, f"{path}: row {words} is not whole numbers")
    missing = sorted(set(range(BANKS)) - set(values))
    faults.check(not missing, f"{path} lacks banks {missing[:4]}")
    seen = {count for counts in values.values() for count in counts}
    faults.check(len(seen) <= 1, f"{path} shows read latencies {sorted(seen)}, not one for every bank")
    return columns, values, netlists


# ============================================================================
# Outputs
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, rows, latency_columns, netlists, root, source):
    header = ["Bank", "Pair", "Half", "Crossbar (um)", "Read pins (um)"]
    header += [f"{side.capitalize()} {corner} (ps)" for corner in CORNERS for side in SIDES]
    header += ["SS setup stage"]
    header += [f"Latency {name.replace('_cycles', '').replace('rtl', 'RTL')} (cycles)"
               for name in latency_columns]
    table = []
    for row in rows:
        cells = [row["bank"], row["pair"], row["half"], f"{row['root_um']:.1f}",
                 f"{row['rd_data_um']:.1f}"]
        cells += [f"{row[f'{side}_{corner}_ps']:.1f}" for corner in CORNERS for side in SIDES]
        cells.append(row["setup_SS_stage"])
        cells += [row[name] for name in latency_columns]
        table.append(cells)
    farthest_root = max(rows, key=lambda row: row["root_um"])
    farthest_pins = max(rows, key=lambda row: row["rd_data_um"])
    setup = min(rows, key=lambda row: row["setup_SS_ps"])
    hold = min(rows, key=lambda row: row["hold_FF_ps"])
    latencies = sorted({row[name] for row in rows for name in latency_columns})

    paragraphs = [
        f"The figures were taken from the {source}. Distances are Manhattan distances "
        "from the centroid of a bank's signal pins. The crossbar is taken at the centroid "
        "of the write network's edge registers (``u_write_net.edge_*``), which drive the "
        f"write crossbar towards every pair, at ({root[0]:.1f}, {root[1]:.1f}) um. The read "
        "pins are the transposer's ``rd_data`` pins of the bank's pair, taken at their "
        "centroid.",
        "The slack of a bank is the worst over the four register stages of its read path "
        "in the flat timing of the tile and its partitions, in the functional mode at SS "
        "and at FF. The stages are the distribution register to the bank's cluster "
        "registers, the cluster registers to the bank and its clock gate, the bank to the "
        "pair register, and the pair register to the return register. The last column "
        "before the latencies names the stage that limits setup at SS. The bank model is "
        "typical only, so every slack is an estimate.",
        ("The latency columns give the read latency in cycles from request register to "
         "data register, from the bank latency test on the RTL and on the netlists "
         f"{', '.join(f'``{name}``' for name in netlists.split())}. Every bank shows "
         f"{', '.join(map(str, latencies))} cycles in both."
         if netlists else
         "The latency columns give the read latency in cycles from request register to "
         "data register, from the bank latency test on the RTL and on the netlists. "
         f"Every bank shows {', '.join(map(str, latencies))} cycles in both.")
        if latency_columns else
        "No bank latency measurement was present when the table was written.",
        (f"Bank {farthest_root['bank']} lies farthest from both, at "
         f"{farthest_root['root_um']:.1f} um from the crossbar and "
         f"{farthest_pins['rd_data_um']:.1f} um from its read pins. "
         if farthest_root is farthest_pins else
         f"Bank {farthest_root['bank']} lies farthest from the crossbar, at "
         f"{farthest_root['root_um']:.1f} um, and bank {farthest_pins['bank']} farthest from "
         f"its read pins, at {farthest_pins['rd_data_um']:.1f} um. ") +
        "The least setup slack is "
        f"{setup['setup_SS_ps']:.1f} ps at SS, in the {setup['setup_SS_stage']} stage of "
        f"bank {setup['bank']}, and the least hold slack {hold['hold_FF_ps']:.1f} ps at FF, "
        f"in the {hold['hold_FF_stage']} stage of bank {hold['bank']}. The figures of every "
        "bank are given in the following table.",
    ]
    text = [
        ".. " + "=" * 76,
        ".. bank_table.rst: bank table, generated by scripts/bank_table.py",
        ".. " + "=" * 76,
        "",
        ".. This file is written by make bank-table. Change the script, not the table.",
        "",
        "Echinacea-LZD bank table",
        "========================",
        "",
        "1. Distances, read-path slack and latency",
        "-----------------------------------------",
        "",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, width=78, break_on_hyphens=False) + [""]
    text += rst_table(header, table)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the bank table of the tile.")
    parser.add_argument("--def", dest="def_path", required=True, help="the tile's layout")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    parser.add_argument("--slack", action="append", required=True,
                        help="read-path slack of one corner from the flat timing")
    parser.add_argument("--latency", required=True, help="per-bank read latency of both simulations")
    parser.add_argument("--source", required=True, help="what the figures were taken from")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    faults = Faults()
    if not os.path.isfile(args.def_path):
        faults.append(f"layout {args.def_path} does not exist")
        banks, root, read_pins = {}, None, {}
    else:
        banks, root, read_pins = read_geometry(args.def_path, args.lef, faults)
    slack = read_slack(args.slack, faults)
    latency_columns, latency, netlists = read_latency(args.latency, faults)

    rows = []
    for bank in sorted(banks):
        pair, half = bank % PAIRS, bank // PAIRS
        worsts = {(corner, side): worst(slack, bank, corner, side)
                  for corner in CORNERS for side in SIDES}
        if root is None or pair not in read_pins or None in worsts.values():
            continue
        row = {"bank": bank, "pair": pair, "half": half,
               "root_um": manhattan(banks[bank][1], root),
               "rd_data_um": manhattan(banks[bank][1], read_pins[pair])}
        for (corner, side), (value, stage) in worsts.items():
            row[f"{side}_{corner}_ps"] = value
            row[f"{side}_{corner}_stage"] = stage
        for at, name in enumerate(latency_columns):
            row[name] = latency[bank][at] if bank in latency else "-"
        rows.append(row)

    if faults or len(rows) != BANKS:
        for fault in faults:
            print(f"bank table: FAIL {fault}")
        print(f"bank table: FAIL ({len(faults)} faults, {len(rows)} of {BANKS} banks complete)")
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value
                             for key, value in row.items()})
    write_rst(args.rst, rows, latency_columns, netlists, root, args.source)
    for row in rows:
        print(f"bank {row['bank']:2d}: crossbar {row['root_um']:6.1f} um, read pins "
              f"{row['rd_data_um']:6.1f} um, setup SS {row['setup_SS_ps']:6.1f} ps "
              f"({row['setup_SS_stage']}), hold FF {row['hold_FF_ps']:5.1f} ps "
              f"({row['hold_FF_stage']})")
    print(f"bank table: PASS ({len(rows)} banks)")


if __name__ == "__main__":
    main()
