#!/usr/bin/env python3
"""Flat timing summary"""
import argparse
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def read_summary(path):
    values = {}
    clocks = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("clock_"):
                clocks.append(line.strip())
            elif len(words) == 2:
                values[words[0]] = words[1]
            else:
                raise SystemExit(f"flat timing: unparsed line in {path}: {line.strip()}")
    for key in KEYS + ("mode", "corner"):
        if key not in values:
            raise SystemExit(f"flat timing: {path} has no {key}")
    return values, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()
    failed = False
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}")
    for path in args.summaries:
        values, clocks = read_summary(path)
        numbers = [float(values[key]) for key in KEYS]
        print(f"{values['mode']:6} {values['corner']:6} {numbers[0]:10.1f} {numbers[1]:10.1f} {numbers[2]:9.1f} {numbers[3]:9.1f}")
        for clock in clocks:
            print(f"    {clock}")
        if numbers[0] < 0 or numbers[2] < 0:
            failed = True
    print("flat timing: " + ("FAIL, negative slack" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
