#!/usr/bin/env python3
"""Threshold mix of a netlist or placed DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile", "gb_tile")


def netlist_masters(text):
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$.\[\]]+)\s*\(", body, re.M):
        yield match.group(1)


def def_masters(text):
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("vt_share: FAIL no COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_share: FAIL read {len(masters)} components, the section declares {section.group(1)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--max-slvt", type=float, default=0.25, help="largest SLVT share of the cells")
    args = parser.parse_args()

    path = Path(args.file)
    if not path.is_file():
        sys.exit(f"vt_share: FAIL no file {path}")
    print(f"vt_share: reading {path}")
    text = path.read_text()
    masters = list(def_masters(text) if path.suffix == ".def" else netlist_masters(text))

    # Count standard cells by threshold, leaving out macros and cells without logic
    counts = Counter()
    unknown = Counter()
    for master in masters:
        if master in ("module", "input", "output", "inout", "wire", "assign") or master.startswith(MACROS):
            continue
        match = SUFFIX.search(master)
        if not match:
            unknown[master] += 1
            continue
        if master.startswith(PHYSICAL):
            continue
        counts[FLAVOUR[match.group(1)]] += 1

    total = sum(counts.values())
    if unknown:
        name, number = unknown.most_common(1)[0]
        sys.exit(f"vt_share: FAIL {sum(unknown.values())} instances of unknown masters, such as {number} of {name}")
    if total == 0:
        sys.exit("vt_share: FAIL no standard cells found")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"vt_share: {flavour:5} {counts[flavour]:7d} {100 * counts[flavour] / total:5.1f}%")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"vt_share: {verdict} SLVT {100 * share:.1f}% of {total} cells (at most {100 * args.max_slvt:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
