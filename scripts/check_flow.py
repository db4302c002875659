#!/usr/bin/env python3
"""Gate on the log of flow/common/check_layout.tcl."""

import argparse
import re
import sys
from pathlib import Path

# Spare flip-flops are placed unclocked, with their inputs tied, until an ECO wires them
EXEMPT = re.compile(r"^spare_\d+_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        sys.exit(f"check_flow: FAIL no log {path}")
    print(f"check_flow: reading {path}")
    lines = path.read_text().splitlines()
    failures = []

    for step in ("constraints read", "setup checked", "macro check", "supply check"):
        if not any(line.startswith(f"check_layout: {step}") for line in lines):
            failures.append(f"the log has no line for '{step}', so the check did not finish")

    # Constraints that match nothing
    unmatched = [line for line in lines if re.search(r"\[WARNING STA-\d+\].*\bnot found\b", line)]
    for line in unmatched:
        failures.append(f"constraint matches nothing: {line.strip()}")

    # Unconstrained endpoints, listed below the check's count
    endpoints = []
    listing = False
    for line in lines:
        if re.match(r"Warning: There (?:are|is) \d+ unconstrained endpoints?", line):
            listing = True
            continue
        if listing:
            if line.startswith("  "):
                endpoints.append(line.strip())
                continue
            listing = False
    counted = [line for line in endpoints if not EXEMPT.match(line)]
    print(f"check_flow: {len(endpoints)} unconstrained endpoints, {len(endpoints) - len(counted)} of them on spare cells")
    if counted:
        failures.append(f"{len(counted)} unconstrained endpoints, such as {counted[0]}")

    # Macros and supplies
    for line in lines:
        match = re.match(r"check_layout: macro check, (\d+) macros, (\d+) findings", line)
        if match:
            print(f"check_flow: {match.group(1)} macros checked")
            if int(match.group(2)):
                failures.extend(l[len("check_layout: "):] for l in lines if l.startswith("check_layout: macro ") and "check," not in l)
        match = re.match(r"check_layout: supply check, (\d+) instances, (\d+) unconnected supply pins", line)
        if match:
            print(f"check_flow: supply pins of {match.group(1)} instances checked")
            if int(match.group(2)):
                failures.append(f"{match.group(2)} supply pins are not on a supply net")

    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    print(f"check_flow: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
