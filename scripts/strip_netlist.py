#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_netlist.py: netlist copy without chosen ports and cells
# ----------------------------------------------------------------------------
"""Write a copy of a flat Verilog netlist with some outputs turned into
internal wires and some cells removed, for a comparison with the RTL."""

import argparse
import re
import sys


PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def strip(text, ports, cell_prefixes, instance_prefixes=()):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit("ports not found in the header: " + ", ".join(sorted(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    out = [text[:header.start(1)] + kept + ");"]
    dropped_cells = 0
    dropped = None
    bypass = {}
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if dropped is not None:
            dropped += line
            if stripped.endswith(";"):
                pins = dict(PIN.findall(dropped))
                if "SI" in pins and "QN" in pins:
                    bypass[pins["QN"].strip()] = pins["SI"]
                dropped = None
            continue
        declared = re.match(r"output\s+(\[[^\]]+\]\s*)?(\w+)\s*;", stripped)
        if declared and declared.group(2) in ports:
            out.append(line.replace("output", "wire", 1))
            continue
        words = stripped.split()
        if len(words) > 1 and any(words[1].lstrip("\\").startswith(prefix) for prefix in instance_prefixes):
            dropped_cells += 1
            dropped = line
            if stripped.endswith(";"):
                dropped = None
            continue
        if words and any(words[0].startswith(prefix) for prefix in cell_prefixes):
            if not stripped.endswith(";"):
                raise SystemExit(f"cell {words[0]} spans lines, which this script does not handle")
            dropped_cells += 1
            continue
        out.append(line)
    result = "".join(out)

    # A dropped scan flop is bypassed: its scan output net is replaced by
    # its scan input net, through any run of dropped flops
    for net in list(bypass):
        source = bypass[net]
        seen = {net}
        while source.strip() in bypass and source.strip() not in seen:
            seen.add(source.strip())
            source = bypass[source.strip()]
        bypass[net] = source
    for net, source in bypass.items():
        if net.startswith("\\"):
            raise SystemExit(f"escaped scan net {net} is not handled")
        result = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", result, flags=re.M)
        result = re.sub(rf"(?<![\w\\$]){re.escape(net)}(?![\w$])", lambda _: source.rstrip() + " ", result)
    return result, dropped_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[], help="master name prefix")
    parser.add_argument("--drop-instances", action="append", default=[], help="instance name prefix")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    result, dropped = strip(text, set(args.remove_port), args.drop_cells, args.drop_instances)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"{args.output}: {dropped} cells dropped, ports {', '.join(args.remove_port)} made internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
