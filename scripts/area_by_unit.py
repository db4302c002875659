#!/usr/bin/env python3
"""Cells, flip-flops and area of each unit of a netlist or DEF."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "specify", "defparam"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOP_LEVEL = "(top level)"

# Names that the layout flow gives the cells it adds, by their leading letters
ORIGINS = [
    ("hold buffers", "hold"),
    ("timing repair", "rebuffer"), ("timing repair", "remap"), ("timing repair", "load"),
    ("timing repair", "max"), ("timing repair", "eco"),
    ("clock tree", "clk*"),
    ("scan enable tree", "scan"),
    ("port buffers", "input"), ("port buffers", "output"),
    ("spare cells", "spare"),
    ("blocks and their tie cells", "u"),
]


class Cell:
    def __init__(self, area, flop, block):
        self.area = area
        self.flop = flop
        self.block = block


def fail(message):
    sys.exit(f"area_by_unit: FAIL {message}")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    # Track brace depth to find each cell's area, flip-flop group and macro marks
    name = None
    depth = 0
    cell_depth = 0
    with open_text(path) as handle:
        for line in handle:
            line = re.sub(r"/\*.*?\*/", "", line)
            if name is None:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    cells[name] = Cell(None, False, False)
                    cell_depth = depth
            elif depth == cell_depth + 1:
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match:
                    cells[name].area = float(match.group(1))
                if re.match(r"\s*ff\s*\(", line):
                    cells[name].flop = True
                if re.match(r"\s*memory\s*\(", line) or re.match(r"\s*is_macro_cell\s*:\s*true", line):
                    cells[name].block = True
            depth += line.count("{") - line.count("}")
            if name is not None and depth <= cell_depth:
                if cells[name].area is None:
                    fail(f"{path}: cell {name} has no area")
                name = None
    if depth != 0:
        fail(f"{path}: unbalanced braces")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, top):
    # Split each module into statements and keep the instances
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                                statement, re.S)
            if not instance:
                fail(f"{path}: unparsed statement in module {match.group(1)}: {statement[:80]}")
            instances.append((strip_escape(instance.group(1)), strip_escape(instance.group(2).replace(" ", ""))))
        modules[strip_escape(match.group(1))] = instances
    if not modules:
        fail(f"{path}: no module")

    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"{path}: {len(roots)} top modules ({', '.join(roots[:4])}); give --top")
        top = roots[0]
    if top not in modules:
        fail(f"{path}: no module {top}")

    # Walk down from the top, so that a hierarchical and a flat netlist give the same paths
    def walk(module, prefix):
        for master, name in modules[module]:
            path_name = f"{prefix}{name}"
            if master in modules:
                yield from walk(master, path_name + ".")
            else:
                yield master, path_name
    return list(walk(top, ""))


def read_def(path):
    text = path.read_text()
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path}: read {len(components)} components, the section declares {section.group(1)}")
    return [(master, name.replace("\\", "")) for name, master in components]


def split_path(name):
    return name.split(".")[:-1]


def unit_of(name, expand, merge, by_name):
    hierarchy = split_path(name)
    unit = TOP_LEVEL
    if not hierarchy and by_name:
        prefix = re.match(r"[A-Za-z]*", name).group(0)
        unit = f"{TOP_LEVEL} {prefix or 'unnamed'}"
    elif hierarchy:
        depth = 1
        for prefix in expand:
            if hierarchy[:len(prefix)] == prefix:
                depth = max(depth, len(prefix) + 1)
        if depth > 1 and len(hierarchy) < depth:
            unit = ".".join(hierarchy) + " (own)"
        else:
            unit = ".".join(hierarchy[:depth])
    for label, pattern in merge:
        if fnmatch.fnmatchcase(unit, pattern):
            return label
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="structural Verilog (.v), flat with paths or hierarchical, or DEF (.def)")
    parser.add_argument("--lib", nargs="+", action="extend", required=True, help="Liberty files of every master")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--expand", action="append", default=[], help="also split this unit into its children")
    parser.add_argument("--merge", action="append", default=[], metavar="LABEL=PATTERN",
                        help="count the units that match PATTERN as one, named LABEL")
    parser.add_argument("--top-level-by-name", action="store_true",
                        help="split the cells without a module path by the leading letters of their names")
    parser.add_argument("--by-origin", action="store_true",
                        help="group a layout's cells into the logic from synthesis and what each layout step added")
    parser.add_argument("--format", choices=("text", "rst", "csv"), default="text")
    args = parser.parse_args()

    # Read the masters
    cells = {}
    for name in args.lib:
        path = Path(name)
        if not path.is_file():
            fail(f"no Liberty file {path}")
        read_liberty(path, cells)
    print(f"area_by_unit: {len(cells)} masters from {len(args.lib)} Liberty files", file=sys.stderr)

    path = Path(args.file)
    if not path.is_file():
        fail(f"no file {path}")
    instances = read_def(path) if path.suffix == ".def" else read_verilog(path, args.top)
    print(f"area_by_unit: {len(instances)} instances in {path}", file=sys.stderr)

    # Parse the grouping options
    merge = []
    for item in args.merge:
        if "=" not in item:
            fail(f"--merge {item}: expected LABEL=PATTERN")
        merge.append(tuple(item.split("=", 1)))
    expand = [split_path(unit + ".") for unit in args.expand]
    if args.by_origin:
        args.top_level_by_name = True
        merge += [(label, f"{TOP_LEVEL} {prefix}") for label, prefix in ORIGINS] + [("logic from synthesis", "*")]

    # Sum by unit, with macros and hardened blocks apart from standard cells
    table = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "blocks": 0, "block_area": 0.0})
    unknown = defaultdict(int)
    physical = 0
    for master, name in instances:
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        row = table[unit_of(name, expand, merge, args.top_level_by_name)]
        if cell.block:
            row["blocks"] += 1
            row["block_area"] += cell.area
        else:
            row["cells"] += 1
            row["flops"] += cell.flop
            row["area"] += cell.area
    if unknown:
        master = max(unknown, key=unknown.get)
        fail(f"{sum(unknown.values())} instances of masters without Liberty, such as {unknown[master]} of {master}")
    if physical:
        print(f"area_by_unit: left out {physical} tap, filler and decap cells", file=sys.stderr)

    # Print the table, largest unit first
    total = {key: sum(row[key] for row in table.values()) for key in ("cells", "flops", "area", "blocks", "block_area")}
    if total["cells"] == 0:
        fail("no standard cells")
    rows = sorted(table.items(), key=lambda item: (-item[1]["cells"], item[0]))
    rows.append(("Total", total))
    header = ["Unit", "Cells", "Share", "Flip-flops", "Cell area (um2)", "Macros", "Macro area (um2)"]
    lines = []
    for unit, row in rows:
        lines.append([unit, f"{row['cells']:,}", f"{100 * row['cells'] / total['cells']:.1f}%", f"{row['flops']:,}",
                      f"{row['area']:,.1f}", str(row["blocks"]) if row["blocks"] else "",
                      f"{row['block_area']:,.1f}" if row["blocks"] else ""])

    if args.format == "csv":
        print(",".join(header))
        for line in lines:
            print(",".join(field.replace(",", "") for field in line))
    elif args.format == "rst":
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + lines:
            for index, field in enumerate(line):
                if index == 0 and field.startswith(("u_", "g_")):
                    field = f"``{field}``"
                print((("   * - " if index == 0 else "     - ") + field).rstrip())
    else:
        widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
        for line in [header] + lines:
            print("  ".join(field.ljust(width) if index == 0 else field.rjust(width)
                            for index, (field, width) in enumerate(zip(line, widths))))
    print(f"area_by_unit: {total['cells']} cells, {total['flops']} flip-flops, {total['area']:.1f} um2 "
          f"in {len(table)} units", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
