#!/usr/bin/env python3
"""Connections that revision C's restitch changed, held to its plan."""
import argparse
import sys

from netlist_diff import read_netlist


def plain(name):
    return name.replace("\\", "").strip()


def read_plan(path):
    cuts = []
    joins = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cut":
            cuts.append((plain(words[1]), words[2]))
        elif words[0] == "join":
            joins.append((words[1], plain(words[2]), words[3], plain(words[4]), plain(words[5]), words[6], words[8:]))
    return cuts, joins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("plan")
    args = parser.parse_args()

    before = {plain(name): cell for name, cell in read_netlist(args.before).items()}
    after = {plain(name): cell for name, cell in read_netlist(args.after).items()}
    cuts, joins = read_plan(args.plan)
    print(f"revc_diff: {len(before)} cells before, {len(after)} after; the plan cuts {len(cuts)} pins and makes {len(joins)} joins")
    failures = []

    # Cells added, removed or resized
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        print(f"revc_diff: {len(names)} cells {label}" + (f", such as {names[0]}" if names else ""))
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Every changed connection
    changed = {}
    for name in sorted(set(before) & set(after)):
        old_pins, new_pins = before[name][1], after[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            old, new = plain(old_pins.get(pin, "-")), plain(new_pins.get(pin, "-"))
            if old != new:
                changed[(name, pin)] = (old, new)
                print(f"revc_diff: {name}/{pin}: {old} -> {new}")

    # The connections that the plan calls for
    expected = {}
    spares = []
    for label, driver, pin, net, load, load_pin, chain in joins:
        current = plain(net)
        for stage, spare in enumerate(chain, 1):
            spares.append(spare)
            expected[(spare, "A")] = current
            current = f"revc_{label}_{stage}"
            expected[(spare, "Y")] = current
        expected[(load, load_pin)] = current
    for key, net in expected.items():
        if key not in changed:
            failures.append(f"{key[0]}/{key[1]} should be on {net} and is unchanged")
        elif changed[key][1] != net:
            failures.append(f"{key[0]}/{key[1]} is on {changed[key][1]}, the plan puts it on {net}")
    for key in sorted(set(changed) - set(expected)):
        failures.append(f"{key[0]}/{key[1]} changed outside the plan")
    if {(name, pin) for name, pin in cuts} != {(load, load_pin) for _, _, _, _, load, load_pin, _ in joins}:
        failures.append("the plan's cut pins and join loads differ")

    print(f"revc_diff: {len(changed)} connections changed on {len({name for name, _ in changed})} cells, "
          f"{len(spares)} spare buffers used: {' '.join(spares)}")
    for failure in failures:
        print(f"revc_diff: FAIL {failure}")
    print(f"revc_diff: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
