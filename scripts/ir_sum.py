#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py: summed static drop of a partition and the top
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

TOP = "lzd_tile"
PARTITIONS = ("lzd_lane", "lzd_transposer")
PLACEMENTS = {
    "lzd_lane":       ("u_lane0", "u_lane1", "u_lane2", "u_lane3"),
    "lzd_transposer": ("u_transposer",),
}
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0

ITEM = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*%.*?,\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*mV\b\s*(.*)$")


def load_report(path):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"
    if not isinstance(report, dict):
        return None, f"{path} is not a sign-off report"
    if "ir" in report.get("not_run", []):
        return None, f"{path}: the ir check was not run"
    return report, None


def figure(report):
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


# The drop of one level from its sign-off report, or the reason it has none
def level_drop(path):
    report, problem = load_report(path)
    if problem:
        return None, problem
    value = figure(report)
    if value is None:
        return None, f"{path} gives no figure ir_drop_pct"
    return value, None


# The drop of each rail from the ir check's items, as percent, mV and place.
# The worst rail must give the report's own figure, which catches an item
# text that is read wrongly.
def rail_drops(path, design=None):
    report, problem = load_report(path)
    if problem:
        return None, problem
    if design and report.get("top") != design:
        return None, f"{path} is a report of {report.get('top')}, not {design}"
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])
             if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            return None, f"{path}: the ir check has no item drop/{rail}"
        match = ITEM.match(str(item.get("text", "")))
        if not match:
            return None, f"{path}: drop/{rail} reads '{item.get('text')}', which gives no % and mV"
        drops[rail] = (float(match.group(1)), float(match.group(2)), match.group(3).strip())
    value = figure(report)
    worst = max(drop[0] for drop in drops.values())
    if value is None or abs(worst - value) > max(0.001, 0.001 * value):
        return None, f"{path}: the worst rail's {worst:.4f}% differs from ir_drop_pct {value}"
    return drops, None


def rail_text(drops):
    return ", ".join(f"{rail} {drops[rail][0]:.3f}% ({drops[rail][1]:.2f} mV {drops[rail][2]})"
                     for rail in RAILS)


# ============================================================================
# Fed at the top's straps
# ============================================================================

# The tile's drop of each rail plus the worst placement of each partition,
# each placement's drop fed where the top's straps join its supply pins
def placement_sums(reports, placements, limit):
    faults = []
    tile = None
    if TOP not in reports:
        faults.append(f"{TOP}: no report given")
    else:
        tile, problem = rail_drops(reports[TOP], TOP)
        if problem:
            faults.append(f"{TOP}: {problem}")
            tile = None
        else:
            print(f"{TOP}: {rail_text(tile)}")

    for level in sorted(set(reports) - {TOP}):
        faults.append(f"{level}: only the report of {TOP} is read with placements")
    unknown = sorted(set(placements) - {name for names in PLACEMENTS.values() for name in names})
    for name in unknown:
        faults.append(f"{name}: not a placement of {', '.join(PARTITIONS)}")

    drops = {}
    for partition, names in PLACEMENTS.items():
        for name in names:
            if name not in placements:
                faults.append(f"{name}: no report given")
                continue
            drop, problem = rail_drops(placements[name], partition)
            if problem:
                faults.append(f"{name}: {problem}")
                continue
            drops[name] = drop
            print(f"{name} ({partition}): {rail_text(drop)}")

    if tile is None:
        return faults
    for rail in RAILS:
        for partition, names in PLACEMENTS.items():
            if not all(name in drops for name in names):
                continue
            worst = max(names, key=lambda name: drops[name][rail][0])
            total = tile[rail][0] + drops[worst][rail][0]
            print(f"sum {rail}: {TOP} {tile[rail][0]:.3f} + {worst} {drops[worst][rail][0]:.3f} = "
                  f"{total:.3f} of {limit:.2f} ({tile[rail][1] + drops[worst][rail][1]:.2f} mV)")
            if total > limit:
                faults.append(f"{rail} sum of {total:.3f}% with {worst} is over {limit:.2f}%")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Adds the worst partition's static drop to the top's and holds the sum "
                    "to the limit of each rail.")
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH of a sign-off report.json, once for each level")
    parser.add_argument("--placement", action="append", default=[],
                        help="NAME=PATH of a placement's report.json, fed at the top's straps; "
                             "then the sums are taken per rail with the tile's report")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    reports = {}
    for value in args.report:
        level, _, path = value.partition("=")
        reports[level] = path

    if args.placement:
        placements = {}
        for value in args.placement:
            name, _, path = value.partition("=")
            placements[name] = path
        faults = placement_sums(reports, placements, args.limit)
        for fault in faults:
            print(f"ir: FAIL {fault}")
        print(f"ir: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
        sys.exit(1 if faults else 0)

    faults = []
    drops = {}
    for level in PARTITIONS + (TOP,):
        if level not in reports:
            faults.append(f"{level}: no report given")
            continue
        drop, problem = level_drop(reports[level])
        if problem:
            faults.append(f"{level}: {problem}")
            continue
        drops[level] = drop
        print(f"{level}: ir_drop_pct = {drop:.3f}")

    partitions = [level for level in PARTITIONS if level in drops]
    if len(partitions) == len(PARTITIONS) and TOP in drops:
        worst = max(partitions, key=drops.get)
        total = drops[worst] + drops[TOP]
        print(f"sum: {worst} {drops[worst]:.3f} + {TOP} {drops[TOP]:.3f} = {total:.3f} "
              f"of {args.limit:.2f}")
        if total > args.limit:
            faults.append(f"sum of {total:.3f}% is over {args.limit:.2f}%")

    for fault in faults:
        print(f"ir: FAIL {fault}")
    print(f"ir: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
