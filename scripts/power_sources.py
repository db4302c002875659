#!/usr/bin/env python3
"""Feed points of the cluster's supplies for the static drop

Prints the [power] sources of the sign-off configuration. The chip's grid above the cluster is taken as horizontal
straps at a fixed pitch, centred on the die, each joined by vias to every M7 strap of its net that it crosses: a feed
point for each crossing, from the straps in the final DEF.
"""
import argparse
import math
import re
import sys


def read_straps(path, layer):
    """Return {net: [(x0, y0, x1, y1)]} of the layer's special wires, in microns"""
    straps = {}
    units = None
    net = None
    inside = False
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for width, x0, y0, x1, y1 in re.findall(
                    r"\b" + layer + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                box = (min(int(x0), int(x1)) - half, min(int(y0), int(y1)), max(int(x0), int(x1)) + half,
                       max(int(y0), int(y1)))
                straps.setdefault(net, []).append(tuple(value / units for value in box))
    if units is None:
        raise SystemExit(f"power sources: no UNITS line in {path}")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of the chip's straps above, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    rows = math.ceil(args.height / args.pitch)
    y_start = (args.height - (rows - 1) * args.pitch) / 2
    print(f"# Feed points: chip straps every {args.pitch:g} um, {rows} rows centred on the die, each joined to every")
    print(f"# {args.layer} strap of its net. Written by scripts/power_sources.py from the final DEF.")
    for net in args.nets:
        if net not in straps:
            print(f"power sources: no {args.layer} stripe of {net} in {args.def_file}", file=sys.stderr)
            return 1
        points = []
        for row in range(rows):
            y = y_start + row * args.pitch
            crossed = sorted({round((x0 + x1) / 2, 3) for x0, y0, x1, y1 in straps[net] if y0 <= y <= y1})
            if not crossed:
                print(f"power sources: no {net} strap crosses y {y:.3f}", file=sys.stderr)
                return 1
            points.extend(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x in crossed)
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
