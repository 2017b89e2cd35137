#!/usr/bin/env python3
"""Bad netlists and parasitics for the own checks"""

import argparse
import re
import sys


def tie_pin(source, target, instance, pin, value):
    """Copy a netlist with one instance pin connected to a constant."""
    with open(source) as handle:
        text = handle.read()
    escaped = re.escape(instance if instance.startswith("\\") or re.fullmatch(r"\w+", instance) else "\\" + instance)
    found = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        sys.exit(f"make fault: no instance {instance} in {source}")
    body = found.group(1)
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"make fault: {instance} has no pin {pin}")
    changed = body[:connection.start(1)] + value + body[connection.end(1):]
    text = text[:found.start(1)] + changed + text[found.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"make fault: {instance}/{pin} was on {connection.group(1).strip()}, now {value or 'open'}, in {target}")


def scale_net(source, target, net, resistance, capacitance):
    """Copy a SPEF with the resistance and capacitance of one net scaled."""
    lines = open(source).read().split("\n")
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == net:
            index = words[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    names = {net, index} if index else {net}
    inside = None
    section = None
    changed = 0
    total = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            inside = words[1] in names
            section = None
            if inside:
                total = number
            continue
        if not inside:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if words[0] == "*END":
            inside = False
            continue
        if section == "*CAP" and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * capacitance:.6g}"
            lines[number] = " ".join(words)
            changed += 1
        elif section == "*RES" and len(words) == 4:
            words[-1] = f"{float(words[-1]) * resistance:.6g}"
            lines[number] = " ".join(words)
            changed += 1
    if total is None or not changed:
        sys.exit(f"make fault: no parasitics for {net} in {source}")
    words = lines[total].split()
    words[2] = f"{float(words[2]) * capacitance:.6g}"
    lines[total] = " ".join(words)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make fault: {changed} values of {net} scaled (resistance x{resistance:g}, capacitance x{capacitance:g}) "
          f"in {target}")


def instance_net(netlist, instance, pin):
    """Return the net on one pin of an instance in a Verilog netlist."""
    text = open(netlist).read()
    escaped = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance)
    found = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        sys.exit(f"make fault: no instance {instance} in {netlist}")
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", found.group(1))
    if not connection or not connection.group(1).strip():
        sys.exit(f"make fault: {instance} has no net on pin {pin} in {netlist}")
    return connection.group(1).strip().lstrip("\\").strip()


def path_net(report, netlist):
    """Return the net of the most loaded cell output on the first path of a timing report, its start flop left out."""
    best = None
    rows = 0
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                if rows:
                    break
                continue
            found = re.match(r"^\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\w+)\s+\((\S+)\)", line)
            if not found:
                continue
            rows += 1
            if rows == 1:
                continue
            load = float(found.group(2))
            if best is None or load > best[0]:
                best = (load, found.group(3), found.group(4))
    if best is None:
        sys.exit(f"make fault: no cell outputs on the first path of {report}")
    net = instance_net(netlist, best[1], best[2])
    print(f"make fault: {best[1]}/{best[2]} drives {net} ({best[0]:g} fF) on the first path of {report}", file=sys.stderr)
    return net


def busiest_net(netlist, pattern):
    """Return the net whose name matches a pattern with the most pins in a Verilog netlist."""
    counts = {}
    for name in re.findall(r"\.\w+\s*\(\s*\\?([^()\s]+)\s*\)", open(netlist).read()):
        if re.fullmatch(pattern, name):
            counts[name] = counts.get(name, 0) + 1
    if not counts:
        sys.exit(f"make fault: no net matches {pattern} in {netlist}")
    net = max(sorted(counts), key=lambda name: counts[name])
    print(f"make fault: {net} has {counts[net]} pins, the most of the nets matching {pattern}", file=sys.stderr)
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pin = commands.add_parser("tie-pin")
    pin.add_argument("source")
    pin.add_argument("target")
    pin.add_argument("--instance", required=True)
    pin.add_argument("--pin", required=True)
    pin.add_argument("--value", required=True, help="a Verilog constant such as 1'b0 or 1'bx, or nothing to leave the pin open")
    net = commands.add_parser("scale-net")
    net.add_argument("source")
    net.add_argument("target")
    net.add_argument("--net", required=True)
    net.add_argument("--resistance", type=float, default=1.0)
    net.add_argument("--capacitance", type=float, default=1.0)
    pick = commands.add_parser("pick-net", help="print a net of this build for scale-net")
    pick.add_argument("netlist")
    choice = pick.add_mutually_exclusive_group(required=True)
    choice.add_argument("--path-report", help="the net of the most loaded cell output on the report's first path")
    choice.add_argument("--busiest", help="the net matching this pattern with the most pins")
    args = parser.parse_args()
    if args.command == "tie-pin":
        tie_pin(args.source, args.target, args.instance, args.pin, args.value)
    elif args.command == "pick-net":
        print(path_net(args.path_report, args.netlist) if args.path_report else busiest_net(args.netlist, args.busiest))
    else:
        scale_net(args.source, args.target, args.net, args.resistance, args.capacitance)


if __name__ == "__main__":
    main()
