#!/usr/bin/env python3
# Liberty view against its layout's port timing

import argparse
import math
import re
import sys
from pathlib import Path


def read_view(path):
    """Cell name, its pins as {name: direction} in file order, buses as {name: (msb, lsb)}, and clock tree paths."""
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise SystemExit(f"compare views: {path} holds {len(cells)} cells, not one")
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r'bit_from\s*:\s*(\d+)', body)
        end = re.search(r'bit_to\s*:\s*(\d+)', body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    buses = {}
    tree = {}
    current = None
    for line in text[text.index(cells[0]):].splitlines():
        bus = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if bus:
            buses[bus.group(1)] = None
        elif pin:
            current = pin.group(1)
            pins[current] = None
        direction = re.match(r'\s*direction\s*:\s*(\w+)', line)
        if direction and current is not None and pins[current] is None:
            pins[current] = direction.group(1)
        bus_type = re.match(r'\s*bus_type\s*:\s*"?(\w+)"?', line)
        if bus_type:
            name = list(buses)[-1]
            buses[name] = types.get(bus_type.group(1))
    for chunk in re.split(r'(?=\bpin\s*\()', text)[1:]:
        pin = re.match(r'pin\s*\(\s*"?([^")]+?)"?\s*\)', chunk).group(1)
        for kind, values in re.findall(r'timing_type\s*:\s*(m(?:in|ax))_clock_tree_path\s*;\s*'
                                       r'cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', chunk):
            tree[(pin, kind)] = float(values.split(",")[0])
    for name, bits in buses.items():
        if bits is None:
            raise SystemExit(f"compare views: bus {name} of {path} has no width")
    missing = [name for name, direction in pins.items() if direction is None]
    if missing:
        raise SystemExit(f"compare views: pins without a direction in {path}: {' '.join(missing[:5])}")
    return cells[0], pins, buses, tree


def write_wrapper(args):
    cell, pins, buses, _ = read_view(args.lib)
    ports = []
    declarations = []
    for name, (msb, lsb) in buses.items():
        members = [pin for pin in pins if pin.startswith(name + "[")]
        direction = pins[members[0]]
        ports.append(name)
        declarations.append(f"  {direction} [{msb}:{lsb}] {name};")
    for name, direction in pins.items():
        if "[" in name:
            continue
        ports.append(name)
        declarations.append(f"  {direction} {name};")
    lines = [f"module {args.top} ({', '.join(ports)});"] + declarations
    lines.append(f"  {cell} u_view ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"compare views: wrapper {args.top} of {cell} with {len(ports)} ports in {args.output}")


def read_table(path):
    ports = {}
    latency = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "latency" and len(fields) == 5:
            latency[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        else:
            raise SystemExit(f"compare views: {path} line {number} not understood: {line}")
    if not ports:
        raise SystemExit(f"compare views: no ports in {path}")
    return ports, latency


def unconstrained(slack):
    return math.isinf(slack) or abs(slack) >= 1e20


def compare(args):
    layout, latency = read_table(args.layout)
    view, _ = read_table(args.view)
    _, pins, _, tree = read_view(args.lib)
    rows = []
    faults = []

    # Compare every port's setup and hold slack
    for port in sorted(set(layout) | set(view)):
        if port not in layout or port not in view:
            faults.append(f"{port}: only in the {'layout' if port in layout else 'view'}")
            continue
        direction = layout[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = layout[port][index], view[port][index]
            if unconstrained(ours) and unconstrained(theirs):
                continue
            if unconstrained(ours) or unconstrained(theirs):
                faults.append(f"{port} {check}: constrained only in the {'view' if unconstrained(ours) else 'layout'}")
                continue
            kind = f"{'input' if direction == 'input' else 'output'} {check}"
            rows.append((abs(theirs - ours), theirs - ours, kind, port, ours, theirs))

    # Compare the clock tree paths with the registers' nominal latency
    for (clock, side), value in sorted(tree.items()):
        if (clock, "nominal") not in latency:
            faults.append(f"{clock}: the view has a clock tree path but the layout table no latency")
            continue
        ours = latency[(clock, "nominal")][0 if side == "min" else 1]
        rows.append((abs(value - ours), value - ours, f"clock latency {side}", clock, ours, value))
    for clock, side in latency:
        if side == "nominal" and not any(key[0] == clock for key in tree):
            faults.append(f"{clock}: no clock tree path in the view")

    # Report the largest difference of each kind
    print(f"compare views: {args.label}, {len(rows)} checks, tolerance {args.tolerance} ps")
    for kind in ("input setup", "input hold", "output setup", "output hold", "clock latency min", "clock latency max"):
        mine = [row for row in rows if row[2] == kind]
        if not mine:
            print(f"  {kind:18s} none")
            continue
        worst = max(mine)
        print(f"  {kind:18s} {len(mine):4d} checks, largest {worst[1]:+8.2f} ps at {worst[3]} "
              f"(layout {worst[4]:.2f}, view {worst[5]:.2f})")
    over = [row for row in rows if row[0] > args.tolerance]
    for row in sorted(over, reverse=True)[:args.show]:
        print(f"  over: {row[2]} {row[3]}: layout {row[4]:.2f} ps, view {row[5]:.2f} ps, {row[1]:+.2f} ps")
    for fault in faults[:args.show]:
        print(f"  fault: {fault}")
    largest = max((row[0] for row in rows), default=0.0)
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(f"{args.label} {largest:.2f} {len(over)} {len(faults)}\n")
    if over or faults or not rows:
        print(f"compare views: FAIL, {len(over)} differences over {args.tolerance} ps, {len(faults)} other faults, "
              f"largest {largest:.2f} ps")
        return 1
    print(f"compare views: PASS, largest difference {largest:.2f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top with the view's ports around one copy of it")
    wrapper.add_argument("lib")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="port slacks of the view against the layout's")
    check.add_argument("--layout", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--lib", required=True)
    check.add_argument("--label", default="view")
    check.add_argument("--tolerance", type=float, default=3.0)
    check.add_argument("--show", type=int, default=20)
    check.add_argument("--summary")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
