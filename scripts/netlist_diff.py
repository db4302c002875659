#!/usr/bin/env python3
"""Cells and connections that a metal-only patch changed, and the spare cells each change uses."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=30, help="most gates a change may use; its spare flops are counted apart")
    parser.add_argument("--changes", nargs="+", default=["ready", "overflow"], help="net prefixes REVISION_NAME_ of the changes")
    parser.add_argument("--revision", default="revb", help="first word of the changes' net names")
    args = parser.parse_args()

    before = read_netlist(args.before)
    after = read_netlist(args.after)
    print(f"netlist_diff: {len(before)} cells before, {len(after)} after")
    failures = []
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        print(f"netlist_diff: {len(names)} cells {label}" + (f", such as {names[0]}" if names else ""))
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Classify each rewired cell by the change whose nets it now drives or reads
    rewired = [name for name in set(before) & set(after) if before[name][1] != after[name][1]]
    uses = defaultdict(list)
    others = []
    change_of = {}
    for name in rewired:
        nets = after[name][1]
        change = next((c for c in args.changes if any(f"{args.revision}_{c}_" in net for net in nets.values())), None)
        if change:
            change_of[name] = change
    # A spare flop that drives a change's gate from its own net belongs to that change
    cells_on = defaultdict(set)
    for name in rewired:
        for net in after[name][1].values():
            cells_on[net].add(name)
    for name in rewired:
        if name not in change_of and name.startswith("spare_"):
            found = {change_of[other] for net in after[name][1].values() for other in cells_on[net] if other in change_of}
            if len(found) == 1:
                change_of[name] = found.pop()
    for name in sorted(rewired):
        if name.startswith("spare_"):
            if name not in change_of:
                failures.append(f"spare {name} changed but belongs to no change")
            else:
                uses[change_of[name]].append(name)
        else:
            others.append(name)
    for change in args.changes:
        cells = uses[change]
        flops = [name for name in cells if after[name][0].startswith("SDFH")]
        gates = len(cells) - len(flops)
        print(f"netlist_diff: change {change}: {gates} gates (limit {args.limit}) and {len(flops)} spare flops")
        for name in cells:
            print(f"netlist_diff:   {name} {after[name][0]}")
        if gates > args.limit:
            failures.append(f"change {change} uses {gates} gates, more than {args.limit}")
        if not cells:
            failures.append(f"change {change} uses no spare cell")
    print(f"netlist_diff: {len(others)} other cells rewired: {' '.join(others)}")
    for failure in failures:
        print(f"netlist_diff: FAIL {failure}")
    print(f"netlist_diff: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
