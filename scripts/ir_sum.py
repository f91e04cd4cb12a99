#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py: summed static drop of a partition and the top
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import sys

TOP = "lzd_tile"
PARTITIONS = ("lzd_lane", "lzd_transposer")
LIMIT_PCT = 3.0


# The drop of one level from its sign-off report, or the reason it has none
def level_drop(path):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"
    if "ir" in report.get("not_run", []):
        return None, f"{path}: the ir check was not run"
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"{path} gives no figure ir_drop_pct"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(
        description="Adds the worst partition's static drop to the top's and holds the sum "
                    "to the limit of each rail.")
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH of a sign-off report.json, once for each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    reports = {}
    for value in args.report:
        level, _, path = value.partition("=")
        reports[level] = path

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
