#!/usr/bin/env python3
"""Flat timing summary"""
import argparse
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
COUNTS = ("flops", "memories", "held", "timed", "untimed")


def read_counts(path, words):
    level = words[0].removeprefix("registers_")
    pairs = dict(zip(words[1::2], words[2::2]))
    if len(words) != 1 + 2 * len(COUNTS) or set(pairs) != set(COUNTS) or not all(v.isdigit() for v in pairs.values()):
        raise SystemExit(f"flat timing: unparsed line in {path}: {' '.join(words)}")
    counts = {key: int(pairs[key]) for key in COUNTS}
    if counts["timed"] + counts["untimed"] != counts["flops"] + counts["memories"]:
        raise SystemExit(f"flat timing: register counts of {level} in {path} do not add up")
    return level, counts


def read_summary(path):
    values = {}
    clocks = []
    registers = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("clock_"):
                clocks.append(line.strip())
            elif words[0].startswith("registers_"):
                level, counts = read_counts(path, words)
                registers[level] = counts
            elif len(words) == 2:
                values[words[0]] = words[1]
            else:
                raise SystemExit(f"flat timing: unparsed line in {path}: {line.strip()}")
    for key in KEYS + ("mode", "corner"):
        if key not in values:
            raise SystemExit(f"flat timing: {path} has no {key}")
    if not registers:
        raise SystemExit(f"flat timing: {path} has no register counts")
    return values, clocks, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()
    failed = False
    untimed = 0
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}")
    for path in args.summaries:
        values, clocks, registers = read_summary(path)
        numbers = [float(values[key]) for key in KEYS]
        print(f"{values['mode']:6} {values['corner']:6} {numbers[0]:10.1f} {numbers[1]:10.1f} {numbers[2]:9.1f} {numbers[3]:9.1f}")
        for clock in clocks:
            print(f"    {clock}")
        for level, counts in registers.items():
            total = counts["flops"] + counts["memories"]
            print(f"    registers {level}: {counts['timed']} of {total} timed ({counts['flops']} flip-flops, "
                  f"{counts['memories']} memories), {counts['held']} spares held")
            untimed += counts["untimed"]
        if numbers[0] < 0 or numbers[2] < 0:
            failed = True
    reasons = []
    if failed:
        reasons.append("negative slack")
    if untimed:
        reasons.append(f"{untimed} registers untimed")
    print("flat timing: " + (f"FAIL, {', '.join(reasons)}" if reasons else "PASS"))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
