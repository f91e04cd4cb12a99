#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_figures.py: integration figures measured on the hand-off
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import rst_table, wrap  # noqa: E402
import model_margin_table as margins  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
INTERFACES = ("lane inputs", "``inN_tready``", "output stream", "``out_tready``",
              "ring inputs", "ring outputs", "``scan_in``", "``scan_out`` 0 to 11")


class FigureError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

class Inputs:
    def __init__(self):
        self.read = []

    def text(self, path):
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            raise FigureError(f"cannot read {path}: {error.strerror}")
        if not data.strip():
            raise FigureError(f"{path} is empty")
        entry = (hashlib.sha256(data).hexdigest()[:16], path)
        if entry not in self.read:
            self.read.append(entry)
        return data.decode()

    # Views that the timing sessions read, named by their hash alone
    def digest(self, path):
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
        except OSError as error:
            raise FigureError(f"cannot read {path}: {error.strerror}")
        self.read.append((digest.hexdigest()[:16], path))

    def lines(self, path):
        return self.text(path).strip().split("\n")


def commit_of(folder):
    try:
        head = subprocess.run(["git", "-C", folder, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", folder, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise FigureError(f"{folder} is not a git checkout, so no commit can be named")
    return head + (", with uncommitted changes" if changed else "")


# Commit that last wrote the committed views, and whether the hand-off's
# views are the same byte for byte
def views_commit(folder, handoff, level):
    names = [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
    try:
        commit = subprocess.run(["git", "-C", folder, "log", "-1", "--format=%h", "--", "views"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise FigureError("the commit of the committed views cannot be read")
    same = all(open(os.path.join(folder, "views", name), "rb").read()
               == open(os.path.join(handoff, name), "rb").read()
               for name in names if os.path.exists(os.path.join(folder, "views", name)))
    return f"{commit}, {'the same as' if same else 'not the same as'} the hand-off's abstract and models"


def collapse(lines):
    kept = []
    for line in lines:
        if line == "" and kept and kept[-1] == "":
            continue
        kept.append(line)
    return kept


def header(title, run, inputs, extra=()):
    text = [title, "=" * len(title), ""]
    text.append(f"{'run':<10} {run}")
    text.append(f"{'commit':<10} {commit_of('.')}")
    for name, value in extra:
        text.append(f"{name:<10} {value}")
    text.append("")
    text.append("Inputs (first 16 digits of SHA-256)")
    for digest, path in inputs.read:
        text.append(f"  {digest}  {path}")
    text.append("")
    return text


def ps(value, sign=False, digits=1):
    text = f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"
    return text.replace("-0.0", "0.0") if not sign else text


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number")


# ============================================================================
# Port interfaces
# ============================================================================

def interface(port, direction):
    if re.fullmatch(r"in\d+_tready", port):
        return "``inN_tready``"
    if re.match(r"in\d+_", port):
        return "lane inputs"
    if port == "out_tready":
        return "``out_tready``"
    if port.startswith("out_"):
        return "output stream"
    if port.startswith(("ring_in_", "ring_out_")):
        return "ring inputs" if direction == "input" else "ring outputs"
    if port.startswith("scan_in"):
        return "``scan_in``"
    if port.startswith("scan_out"):
        return "``scan_out`` 0 to 11"
    return None


# ============================================================================
# Liberty models
# ============================================================================

# Pins of the model: direction, capacitance and timing arcs
def liberty_pins(text, path):
    pins = {}
    depth = 0
    current = None
    pin_depth = 0
    for number_, line in enumerate(text.split("\n"), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and current is None:
            current = {"direction": None, "capacitance": None, "arcs": 0}
            pins[match.group(1)] = current
            pin_depth = depth
        elif current is not None and depth == pin_depth + 1:
            field = re.match(r"\s*(direction|capacitance)\s*:\s*([\w.]+)\s*;", line)
            if field:
                current[field.group(1)] = field.group(2)
        if current is not None and re.match(r"\s*timing\s*\(", line):
            current["arcs"] += 1
        depth += line.count("{") - line.count("}")
        if current is not None and depth <= pin_depth:
            current = None
        if depth < 0:
            raise FigureError(f"{path} line {number_}: braces do not balance")
    if depth != 0 or not pins:
        raise FigureError(f"{path} cannot be parsed as a Liberty library with pins")
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output", "inout"):
            raise FigureError(f"{path}: pin {name} has no direction")
        if pin["direction"] == "input" and pin["capacitance"] is None:
            raise FigureError(f"{path}: input {name} has no capacitance")
    return pins


# ============================================================================
# Hand-off sessions
# ============================================================================

def read_clocks(inputs, path):
    found = {}
    for line in inputs.lines(path):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "insertion":
            raise FigureError(f"{path}: line cannot be parsed: {line}")
        least, mean, most = (number(value, path) for value in fields[2:5])
        found[fields[1]] = (least, mean, most, int(fields[5]))
    for clock in CLOCKS:
        if clock not in found:
            raise FigureError(f"{path} gives no insertion of {clock}")
    return found


def read_ports(inputs, path):
    latency = {}
    ports = []
    for line in inputs.lines(path):
        fields = line.split("\t")
        if fields[0] == "latency" and len(fields) == 5:
            latency[fields[1]] = (number(fields[2], path), number(fields[3], path), fields[4])
        elif fields[0] == "port" and len(fields) == 7 and fields[3] in ("max", "min"):
            ports.append((fields[1], fields[2], fields[3], fields[4],
                          number(fields[5], path), number(fields[6], path)))
        else:
            raise FigureError(f"{path}: line cannot be parsed: {line}")
    for clock in CLOCKS:
        if clock not in latency:
            raise FigureError(f"{path} gives no reference arrival of {clock}")
    if not ports:
        raise FigureError(f"{path} holds no port timing")
    return latency, ports


def read_check(inputs, path, fields):
    found = {}
    for line in inputs.lines(path):
        for name in fields:
            if line.startswith(name + " "):
                found[name] = line[len(name):].strip()
    for name in fields:
        if name not in found:
            raise FigureError(f"{path} has no line '{name}'")
    verdict = inputs.lines(path)[-1]
    if not re.search(r": PASS \(0 faults\)$", verdict):
        raise FigureError(f"{path} does not end in a pass: {verdict}")
    return found


MODEL_FIELDS = ("port checks compared", "most optimistic, ps", "most pessimistic, ps",
                "largest reconvergence credit, ps")
SDC_FIELDS = ("endpoints compared", "worst setup, sign-off / hand-off, ps",
              "worst hold, sign-off / hand-off, ps", "largest difference, ps")


# Reference pin of each clock's port delays in a hand-off SDC
def sdc_references(inputs, path):
    found = {}
    for line in inputs.lines(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if not clock or not pin:
            raise FigureError(f"{path}: port delay without clock or reference pin: {line[:80]}")
        found.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock in CLOCKS:
        if len(found.get(clock, ())) != 1:
            raise FigureError(f"{path} names {len(found.get(clock, ()))} reference pins for {clock}")
    return {clock: next(iter(pins)) for clock, pins in found.items()}


def flat_worst(inputs, path, top):
    lines = inputs.lines(path)
    for index, line in enumerate(lines):
        if line.strip() == "Worst slack (ps)":
            for row in lines[index + 1:index + 4]:
                fields = row.split()
                if fields[:2] == ["all", "paths"] and len(fields) == 4:
                    return number(fields[2], path), number(fields[3], path)
    raise FigureError(f"{path} has no worst slack of all paths of {top}")


def register(pin):
    return pin.rsplit("/", 1)[0]


def views(args):
    inputs = Inputs()
    work = os.path.join(args.handoff, "work")
    level = args.level
    files = {}

    # Clock insertion and clock pins
    inputs.digest(f"{args.handoff}/{level}.v")
    inputs.digest(f"{args.handoff}/{level}.lef")
    for level_name in ("lzd_lane", "lzd_transposer", level):
        for corner in CORNERS:
            inputs.digest(f"{args.handoff}/spef/{level_name}_{corner}.spef")
    clocks = {corner: read_clocks(inputs, f"{work}/clocks_{corner}.tsv") for corner in CORNERS}
    models = {corner: liberty_pins(inputs.text(f"{args.handoff}/{level}_{corner}.lib"),
                                   f"{args.handoff}/{level}_{corner}.lib") for corner in CORNERS}
    text = []
    text += wrap("Insertion delay from each clock port to the top's registers, midway between the "
                 "early and late arrival of each register, least, mean and greatest, in ps, "
                 "from the hand-off netlist, parasitics and functional SDC of each corner.")
    rows = [[f"``{clock}``"] + [", ".join(ps(value) for value in clocks[corner][clock][:3])
                                for corner in CORNERS] for clock in CLOCKS]
    text += rst_table(["Clock"] + [f"{corner} (ps)" for corner in CORNERS], rows)
    text.append("")
    counts = ", ".join(f"{clock} {clocks['SS'][clock][3]}" for clock in CLOCKS)
    text += wrap(f"Registers of the top counted at SS: {counts}.")
    text.append("")
    text += wrap("Capacitance of the clock pins in each timing model, in fF.")
    rows = [[f"``{clock}``"] + [number(models[corner][clock]["capacitance"], clock) for corner in CORNERS]
            for clock in CLOCKS]
    text += rst_table(["Clock"] + [f"{corner} (fF)" for corner in CORNERS],
                      [[row[0]] + [f"{value:.2f}" for value in row[1:]] for row in rows])
    text.append("")
    files["clocks.txt"] = text

    # Port interfaces
    latency = {}
    ports = {}
    for corner in CORNERS:
        latency[corner], ports[corner] = read_ports(inputs, f"{work}/ports_{corner}.tsv")
    text = []
    text += wrap("Input capacitance of the signal ports in the SS model, least and greatest "
                 "of each interface, in fF.")
    rows = []
    for name in INTERFACES + ("all inputs",):
        values = sorted((number(pin["capacitance"], port), port) for port, pin in models["SS"].items()
                        if pin["direction"] == "input" and port not in CLOCKS
                        and name in (interface(port, "input"), "all inputs"))
        if values:
            rows.append([name, f"{values[0][0]:.2f} ({values[0][1]})", f"{values[-1][0]:.2f} ({values[-1][1]})"])
    text += rst_table(["Ports", "Least (fF)", "Greatest (fF)"], rows)
    text.append("")
    text += wrap("Worst slack of each interface in the model sessions, which time every path of "
                 "every port with the reconvergence credit, setup at SS and hold at FF, in ps.")
    rows = []
    for name in INTERFACES:
        row = [name]
        for corner, delay in (("SS", "max"), ("FF", "min")):
            found = [(slack, port) for port, direction, side, _, slack, _ in ports[corner]
                     if side == delay and interface(port, direction) == name]
            if not found:
                raise FigureError(f"ports_{corner}.tsv has no {delay} path at {name}")
            slack, port = min(found)
            row.append(f"{ps(slack, True)} ({port})")
        rows.append(row)
    text += rst_table(["Ports", "Setup SS, models", "Hold FF, models"], rows)
    text.append("")
    files["ports.txt"] = text

    # Constraints
    text = []
    text += wrap("Reference register of the port delays of each clock in each hand-off SDC.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            references = sdc_references(inputs, f"{args.handoff}/sdc/{level}_{corner}.{mode}.sdc")
            rows.append([mode, corner] + [f"``{register(references[clock])}``" for clock in CLOCKS])
    text += rst_table(["Mode", "Corner", "``clk``", "``ring_clk``"], rows)
    text.append("")
    rows = [[f"``{clock}``"] + [f"{ps(latency[corner][clock][0])} to {ps(latency[corner][clock][1])}"
                                for corner in CORNERS] for clock in CLOCKS]
    text += wrap("Clock arrival at the reference register of each model session, early and late, "
                 "in ps, and that register.")
    text += rst_table(["Clock"] + [f"{corner} (ps)" for corner in CORNERS], rows)
    text.append("")
    rows = [[f"``{clock}``"] + [f"``{register(latency[corner][clock][2])}``" for corner in CORNERS]
            for clock in CLOCKS]
    text += rst_table(["Clock"] + list(CORNERS), rows)
    text.append("")
    text += wrap("The SDC check of each mode and corner, endpoints compared and worst slack by the "
                 "hand-off SDC, in ps. No endpoint may differ from the sign-off SDC.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            check = read_check(inputs, f"{work}/sdc_check_{mode}_{corner}.txt", SDC_FIELDS)
            setup = check[SDC_FIELDS[1]].split(" / ")[1]
            hold = check[SDC_FIELDS[2]].split(" / ")[1]
            rows.append([mode, corner, f"{int(check[SDC_FIELDS[0]]):,}", setup, hold,
                         check[SDC_FIELDS[3]]])
    text += rst_table(["Mode", "Corner", "Endpoints", "Setup (ps)", "Hold (ps)", "Largest difference (ps)"],
                      rows)
    text.append("")
    setup = flat_worst(inputs, f"{work}/flat_func_SS.txt", level)[0]
    hold = flat_worst(inputs, f"{work}/flat_func_FF.txt", level)[1]
    text += wrap("Flat analysis of the hand-off netlist with the parasitics of every level and the "
                 f"functional hand-off SDC: setup {ps(setup, True)} ps at SS and hold "
                 f"{ps(hold, True)} ps at FF.")
    text.append("")
    files["constraints.txt"] = text

    # Model checks
    text = []
    text += wrap("The model check of each corner, in ps. Optimistic is the most that a model reads "
                 "above the tile's slack without the credit, pessimistic the most below it.")
    rows = []
    for corner in CORNERS:
        check = read_check(inputs, f"{work}/model_check_{corner}.txt", MODEL_FIELDS)
        rows.append([corner, f"{int(check[MODEL_FIELDS[0]]):,}"] + [check[name] for name in MODEL_FIELDS[1:]])
    text += rst_table(["Corner", "Port checks", "Most optimistic", "Most pessimistic", "Largest credit"], rows)
    text.append("")
    groups = {}
    for corner in CORNERS:
        path = f"{work}/model_check_groups_{corner}.tsv"
        inputs.text(path)
        try:
            groups[corner] = margins.read_margins(path)
        except ValueError as error:
            raise FigureError(str(error))
        for group, _ in margins.GROUPS:
            for delay in ("max", "min"):
                if (group, delay) not in groups[corner]:
                    raise FigureError(f"{path} has no {delay} figure for {group}")
    text += [line for line in margins.tables(groups, args.run or "none")
             if not line.startswith("..")]
    text.append("")
    rows = []
    for corner in CORNERS:
        lines = inputs.lines(f"{work}/model_check_groups_{corner}.tsv")[1:]
        entries = [line.split("\t") for line in lines]
        for column, label in ((3, "without the credit"), (5, "with the credit")):
            value, port, group, delay = max((number(entry[column], corner), entry[column + 1], entry[0],
                                             entry[1]) for entry in entries)
            rows.append([corner, label, ps(value), port, group, "setup" if delay == "max" else "hold"])
    text += wrap("Port that sets the largest amount below the tile at each corner, in ps.")
    text += rst_table(["Corner", "Slack of the tile", "Below (ps)", "Port", "Group", "Check"], rows)
    text.append("")
    outputs = sorted((port for port, pin in models["SS"].items()
                      if port.startswith("scan_out") and pin["arcs"]),
                     key=lambda name: int(re.search(r"\d+", name).group()))
    bare = sorted((port for port, pin in models["SS"].items()
                   if port.startswith("scan_out") and not pin["arcs"]),
                  key=lambda name: int(re.search(r"\d+", name).group()))
    text += wrap(f"Scan outputs with arcs in the SS model: {', '.join(outputs) or 'none'}. "
                 f"Without: {', '.join(bare) or 'none'}.")
    text.append("")
    files["models.txt"] = text

    extra = [("views", views_commit(".", args.handoff, level))] if args.views else []
    os.makedirs(args.out, exist_ok=True)
    for name, body in files.items():
        title = f"{level} hand-off figures: {name[:-4]}"
        with open(os.path.join(args.out, name + ".part"), "w") as handle:
            handle.write("\n".join(collapse(header(title, args.run or "none", inputs, extra) + body)) + "\n")
    for name in files:
        os.replace(os.path.join(args.out, name + ".part"), os.path.join(args.out, name))
    print(f"handoff figures: PASS ({len(files)} files in {args.out}, {len(inputs.read)} inputs)")


# ============================================================================
# Sign-off
# ============================================================================

def signoff_items(report, check):
    try:
        return {item["name"]: item["text"] for item in report["checks"][check]["items"]}
    except (KeyError, TypeError):
        raise FigureError(f"the sign-off report has no items of its {check} check")


def signoff_figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise FigureError(f"the sign-off report has no figure {name}")


# Worst slack of each interface, and the reference registers, from the
# timing tables of one mode and corner
def signoff_timing(inputs, path):
    worst = {}
    references = {}
    for line in inputs.lines(path):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise FigureError(f"{path}: reference line cannot be parsed: {line}")
            references[fields[1]] = (fields[2], number(fields[3], path) * 1000.0)
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise FigureError(f"{path}: slack line cannot be parsed: {line}")
            end, start = fields[5], fields[6]
            port, direction = (start, "input") if "/" not in start else (end, "output")
            if "/" in port:
                continue
            name = interface(port, direction)
            if name is None:
                continue
            slack = number(fields[4], path) * 1000.0
            key = (fields[1], name)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    for clock in CLOCKS:
        if clock not in references:
            raise FigureError(f"{path} names no reference register of {clock}")
    return worst, references


def signoff(args):
    inputs = Inputs()
    path = os.path.join(args.signoff, "report.json")
    try:
        report = json.loads(inputs.text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path} cannot be parsed: {error}")
    if report.get("verdict") is None:
        raise FigureError(f"{path} holds no verdict")

    text = []
    text += wrap(f"Verdict of the tile's sign-off run {report.get('name')}: {report['verdict']}.")
    text.append("")

    # Clock check
    items = signoff_items(report, "clocks")
    rows = []
    for clock in CLOCKS:
        row = [f"``{clock}``"]
        for corner in CORNERS:
            row.append(ps(signoff_figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000.0))
        offsets = []
        for corner in CORNERS:
            name = f"port_skew/func/{corner}/{clock}"
            match = re.match(r"([\d.]+) ns", items.get(name, ""))
            if not match:
                raise FigureError(f"the clock check has no item {name}")
            offsets.append(float(match.group(1)) * 1000.0)
        rows.append(row + [f"{ps(max(offsets))} ps"])
    text += wrap("Mean clock arrival at the top's register clock pins in the functional mode, and "
                 "the largest port offset over the three corners, from the clock check.")
    text += rst_table(["Clock", "Mean SS (ps)", "Mean TT (ps)", "Mean FF (ps)", "Port offset"], rows)
    text.append("")
    slew = re.match(r"([\d.]+) ps .*; (\d+) of (\d+) pins over", items.get("slew/func/TT", ""))
    if not slew:
        raise FigureError("the clock check has no slew item at TT")
    skew = signoff_figure(report, "clock_skew_ns") * 1000.0
    text += wrap(f"Clock skew {ps(skew)} ps, worst clock slew {slew.group(1)} ps at TT over "
                 f"{int(slew.group(3)):,} clock pins, {slew.group(2)} over the limit.")
    text.append("")

    # Interfaces and reference registers
    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            timing[(mode, corner)] = signoff_timing(
                inputs, os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
    rows = []
    for name in INTERFACES:
        row = [name]
        for corner, delay in (("SS", "max"), ("FF", "min")):
            found = timing[("func", corner)][0].get((delay, name))
            if found is None:
                raise FigureError(f"sign-off's func {corner} timing has no {delay} path at {name}")
            row.append(f"{ps(found[0], True)} ({found[1]})")
        rows.append(row)
    text += wrap("Worst slack of each interface in sign-off, over the worst path of each endpoint, "
                 "setup at SS and hold at FF in the functional mode, in ps.")
    text += rst_table(["Ports", "Setup SS, sign-off", "Hold FF, sign-off"], rows)
    text.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            references = timing[(mode, corner)][1]
            rows.append([mode, corner] + [f"``{register(references[clock][0])}`` at {ps(references[clock][1])}"
                                          for clock in CLOCKS])
    text += wrap("Reference registers that sign-off chose on its own extraction, with their clock "
                 "arrival midway, in ps.")
    text += rst_table(["Mode", "Corner", "``clk``", "``ring_clk``"], rows)
    text.append("")
    setup = signoff_figure(report, "setup_slack_func_SS_ns") * 1000.0
    hold = signoff_figure(report, "hold_slack_func_FF_ns") * 1000.0
    text += wrap(f"Worst slack of sign-off in the functional mode: setup {ps(setup, True)} ps at SS, "
                 f"hold {ps(hold, True)} ps at FF.")
    text.append("")

    title = "lzd_tile hand-off figures: sign-off"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out + ".part", "w") as handle:
        handle.write("\n".join(collapse(header(title, args.run or "none", inputs) + text)) + "\n")
    os.replace(args.out + ".part", args.out)
    print(f"signoff figures: PASS ({args.out}, {len(inputs.read)} inputs)")


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off figures of the integration notes.")
    commands = parser.add_subparsers(dest="command", required=True)
    view = commands.add_parser("views", help="figures of the hand-off views and their checks")
    view.add_argument("--handoff", required=True, help="hand-off folder")
    view.add_argument("--level", required=True, help="the handed-off level")
    view.add_argument("--views", help="folder of the committed views")
    view.add_argument("--run", default="", help="run that made the hand-off")
    view.add_argument("--out", required=True, help="folder of the figure files")
    run = commands.add_parser("signoff", help="figures of the tile's sign-off run")
    run.add_argument("--signoff", required=True, help="output folder of the tile's sign-off")
    run.add_argument("--run", default="", help="run that made it")
    run.add_argument("--out", required=True, help="figure file")
    args = parser.parse_args()
    try:
        views(args) if args.command == "views" else signoff(args)
    except FigureError as error:
        sys.exit(f"{args.command} figures: FAIL {error}")


if __name__ == "__main__":
    main()
