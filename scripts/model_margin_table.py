#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_margin_table.py: timing model margin tables from the model checks
# ----------------------------------------------------------------------------

import argparse
import sys
import textwrap

from pin_table import rst_table, wrap

BEGIN = ".. begin model margin tables"
END = ".. end model margin tables"
CORNERS = ("SS", "TT", "FF")
GROUPS = (
    ("lane inputs", "lane inputs"),
    ("lane ready", "``inN_tready``"),
    ("stream outputs", "output stream"),
    ("stream ready", "``out_tready``"),
    ("ring inputs", "ring inputs"),
    ("ring outputs", "ring outputs"),
    ("scan inputs", "``scan_in``"),
    ("scan outputs", "``scan_out`` 0 to 11"),
)
FIELDS = ("group", "delay", "ports", "below_ps", "below_port", "below_credit_ps", "below_credit_port")


def read_margins(path):
    margins = {}
    with open(path) as handle:
        lines = handle.read().strip().split("\n")
    if lines[0].split("\t") != list(FIELDS):
        raise ValueError(f"{path} has no header of the model check's groups")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS) or fields[1] not in ("max", "min"):
            raise ValueError(f"{path} line {number} cannot be parsed")
        row = dict(zip(FIELDS, fields))
        margins[(row["group"], row["delay"])] = (float(row["below_ps"]), float(row["below_credit_ps"]))
    return margins


def figure(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def tables(margins, run):
    header = ["Ports"] + [f"{corner} {check}" for corner in CORNERS for check in ("setup", "hold")] + ["Run"]
    text = [BEGIN, ""]
    text += [".. " + line for line in textwrap.wrap(
        "The tables are written by scripts/model_margin_table.py (make model-margin-table) from "
        "the model checks of a hand-off. Change the check or the script, not the tables.", width=75)]
    text.append("")
    for index, lead in ((0, "The largest amount by which a model reads below the tile's slack "
                            "without the credit, which is the figure that the check bounds, "
                            "is given in ps for each interface in the following table."),
                        (1, "The largest amount by which a model reads below the tile's own "
                            "slack, credit included, which timing the tile's netlist and "
                            "parasitics recovers, is given in ps in the following table.")):
        rows = []
        for group, title in GROUPS:
            row = [title]
            for corner in CORNERS:
                for delay in ("max", "min"):
                    row.append(figure(margins[corner][(group, delay)][index]))
            rows.append(row + [run])
        text += wrap(lead)
        text += rst_table(header, rows)
        text.append("")
    text.append(END)
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the timing models' margin tables.")
    parser.add_argument("--work", required=True, help="work folder of the hand-off")
    parser.add_argument("--run", required=True, help="run that wrote the hand-off")
    parser.add_argument("--rst", required=True, help="document whose margin tables are replaced")
    args = parser.parse_args()

    if not args.run.strip():
        sys.exit(f"model margin table: FAIL no run is named, {args.rst} is left as it was")

    margins = {}
    try:
        for corner in CORNERS:
            margins[corner] = read_margins(f"{args.work}/model_check_groups_{corner}.tsv")
            for group, _ in GROUPS:
                for delay in ("max", "min"):
                    if (group, delay) not in margins[corner]:
                        raise ValueError(f"{corner} has no {delay} figure for {group}")
    except (OSError, ValueError) as error:
        sys.exit(f"model margin table: FAIL {error}, {args.rst} is left as it was")

    with open(args.rst) as handle:
        document = handle.read().split("\n")
    if BEGIN not in document or END not in document:
        sys.exit(f"model margin table: FAIL {args.rst} has no lines '{BEGIN}' and '{END}'")
    start, end = document.index(BEGIN), document.index(END)
    document[start:end + 1] = tables(margins, args.run)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(document))
    print(f"model margin table: PASS ({len(GROUPS)} groups at {len(CORNERS)} corners, {args.rst})")


if __name__ == "__main__":
    main()
