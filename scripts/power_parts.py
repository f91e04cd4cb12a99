#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_parts.py: a level's workload power at SS by part
# ----------------------------------------------------------------------------

# Sign-off's instance table gives each instance's internal, switching and
# leakage power in watts. The table of cell_causes.tcl tells which cells
# are clock network cells, registers, buffers and inverters that layout
# added, or other logic. The macros count with their Liberty power from the
# instance table and the power that sign-off's power.macro_mw adds for each
# instance of a master (the limits file), and a partition, which the
# instance table gives as 0, counts with the power_mw of its own sign-off
# report, as the level's report notes say. Leakage of all standard cells is
# a row of its own, so the other standard-cell rows are internal and
# switching power only, and the rows add up to the level's total.

import argparse
import json
import os
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELLS_HEADER = ["instance", "master", "step", "stage", "part", "tree"]
FILL_PREFIXES = ("FILLER", "DECAP")
CELL_PARTS = ["clock", "register", "logic", "buffer", "tap"]
PART_NAMES = {
    "clock": "clock network (tree buffers, clock gates, macro clock taps and buffers)",
    "register": "registers (DFF*, SDF*)",
    "logic": "logic (synthesized cells, rebuilt cones, ties, scan gates)",
    "buffer": "buffers and inverters that layout added (not clock)",
    "tap": "tap cells",
    "fill": "fill cells",
}
TOLERANCE_MW = 0.05


def fail(message):
    print(f"power_parts.py: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    return path


def read_cells(path):
    cells = {}
    with open(need_file(path, "cell table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != CELLS_HEADER:
            fail(f"{path}: header {header} is not {CELLS_HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CELLS_HEADER):
                fail(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            instance, master, step, stage, part, tree = fields
            cells[instance] = (master, part)
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def read_instances(path):
    rows = []
    with open(need_file(path, "instance power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w {total} is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def report_power(path):
    with open(need_file(path, "sign-off report")) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            fail(f"{path}: cannot parse the report: {error}")
    try:
        return report, float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no figure power_mw")


def macro_adders(path):
    if path is None:
        return {}
    with open(need_file(path, "limits file"), "rb") as source:
        try:
            limits = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: cannot parse the limits: {error}")
    adders = limits.get("power", {}).get("macro_mw", {})
    try:
        return {master: float(value) for master, value in adders.items()}
    except (TypeError, ValueError):
        fail(f"{path}: power.macro_mw is not a table of numbers")


def main():
    parser = argparse.ArgumentParser(description="Workload power at SS by part.")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--cells", required=True, help="cells.tsv of cell_causes.tcl")
    parser.add_argument("--report", help="the level's sign-off report.json, whose total is checked")
    parser.add_argument("--limits", help="the level's limits file, for power.macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="sign-off report of a partition master")
    parser.add_argument("--out", help="table to write, tab-separated")
    options = parser.parse_args()

    cells = read_cells(options.cells)
    rows = read_instances(options.instances)
    adders = macro_adders(options.limits)
    blocks = {}
    for entry in options.block:
        master, _, path = entry.partition("=")
        if not master or not path:
            fail(f"--block {entry} is not MASTER=REPORT")
        blocks[master] = (path, report_power(path)[1])

    # Sum by part; macros and partitions by master
    sums = {}
    counts = {}
    masters = {}
    seen = set()
    for instance, cell, internal, switching, leakage in rows:
        if instance in cells:
            master, part = cells[instance]
            if master != cell:
                fail(f"{instance} is a {cell} in {options.instances} but a {master} in {options.cells}; "
                     "the tables are of different layouts")
            seen.add(instance)
        elif cell.startswith(FILL_PREFIXES):
            part = "fill"
        else:
            fail(f"cannot classify {instance} ({cell}): it is in no row of {options.cells}")
        if part in ("macro", "partition"):
            masters.setdefault((part, cell), [0, 0.0, 0.0, 0.0])
            entry = masters[(part, cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            continue
        if part not in CELL_PARTS + ["fill"]:
            fail(f"{instance} has the part {part!r}, which this table does not know")
        counts[part] = counts.get(part, 0) + 1
        total = sums.setdefault(part, [0.0, 0.0, 0.0])
        total[0] += internal
        total[1] += switching
        total[2] += leakage
    missing = set(cells) - seen
    if missing:
        example = sorted(missing)[0]
        fail(f"{len(missing)} cells of {options.cells} are not in {options.instances}, such as {example}")

    # Rows: macros and partitions, then the standard cells, then leakage
    table = []
    for (part, master), (count, internal, switching, leakage) in sorted(masters.items()):
        if part == "macro":
            table.append((f"macros {master}, Liberty power of the instance table", count,
                          (internal + switching + leakage) * 1e3, False))
            if master in adders:
                table.append((f"macros {master}, power.macro_mw of the limits, "
                              f"{adders[master]:g} mW each", count, adders[master] * count, False))
        else:
            if master not in blocks:
                fail(f"{count} instances of the partition {master}, but no --block {master}=REPORT")
            path, power = blocks[master]
            if internal + switching + leakage != 0.0:
                fail(f"the instance table gives the partition {master} power of its own; "
                     "it would count twice")
            table.append((f"partition {master}, power_mw of its own report, {power:.3f} mW each",
                          count, power * count, False))
    for master in adders:
        if not any(key == ("macro", master) for key in masters):
            fail(f"the limits give power.macro_mw for {master}, which has no instance here")
    for master in blocks:
        if not any(key == ("partition", master) for key in masters):
            fail(f"--block names {master}, which has no instance here")

    leakage = 0.0
    standard_count = 0
    for part in CELL_PARTS + ["fill"]:
        if part not in sums:
            continue
        internal, switching, part_leakage = sums[part]
        leakage += part_leakage
        if part not in ("tap", "fill"):
            standard_count += counts[part]
        table.append((f"{PART_NAMES[part]}, internal and switching", counts[part],
                      (internal + switching) * 1e3, True))
    table.append(("leakage of all standard cells, taps and fill included", "-", leakage * 1e3, True))

    total = sum(row[2] for row in table)
    standard = sum(row[2] for row in table if row[3])
    lines = [["part", "instances", "mW", "share_of_standard_cells_pct", "share_of_total_pct", "mW_exact"]]
    for name, count, power, is_standard in table:
        lines.append([name, str(count), f"{power:.1f}",
                      f"{100 * power / standard:.1f}" if is_standard and standard else "-",
                      f"{100 * power / total:.1f}" if total else "-", f"{power:.4f}"])
    lines.append(["standard cells (instances without taps and fill)", str(standard_count),
                  f"{standard:.1f}", "100.0",
                  f"{100 * standard / total:.1f}" if total else "-", f"{standard:.4f}"])
    lines.append(["total", "-", f"{total:.1f}", "-", "100.0", f"{total:.4f}"])

    text = "\n".join("\t".join(line) for line in lines) + "\n"
    if options.out:
        with open(options.out, "w") as out:
            out.write(text)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))

    if options.report:
        report, expected = report_power(options.report)
        print(f"total {total:.4f} mW against power_mw {expected:.4f} mW of {options.report}: "
              f"{'reproduced' if abs(total - expected) <= TOLERANCE_MW else 'NOT reproduced'}"
              f" ({total - expected:+.4f} mW)")
        if abs(total - expected) > TOLERANCE_MW:
            fail(f"the parts add up to {total:.4f} mW, not the report's {expected:.4f} mW")


if __name__ == "__main__":
    main()
