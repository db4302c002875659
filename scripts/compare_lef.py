#!/usr/bin/env python3
# LEF view against its layout's DEF: outline, pins and obstructions

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_lef(path, units):
    """Macro name, size and pins {name: (direction, use, {(layer, rect)})} and obstructions {layer: [rect]}, in DEF units."""
    scale = lambda value: round(float(value) * units)
    macro = size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "MACRO":
            if macro is not None:
                raise SystemExit(f"compare lef: {path} holds more than one macro")
            macro = fields[1]
        elif word == "SIZE":
            size = (scale(fields[1]), scale(fields[3]))
        elif word == "PIN":
            pin = fields[1]
            pins[pin] = [None, "SIGNAL", set()]
        elif word == "DIRECTION" and pin:
            pins[pin][0] = fields[1]
        elif word == "USE" and pin:
            pins[pin][1] = fields[1]
        elif word == "OBS":
            in_obs = True
        elif word == "LAYER":
            layer = fields[1]
        elif word == "RECT":
            values = fields[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            rect = tuple(scale(value) for value in values[:4])
            if in_obs:
                obstructions[layer].append(rect)
            elif pin:
                pins[pin][2].add((layer, rect))
            else:
                raise SystemExit(f"compare lef: {path} line {number}: a shape outside a pin or OBS")
        elif word == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif word == "END" and in_obs and len(fields) == 1:
            in_obs = False
    if macro is None or size is None:
        raise SystemExit(f"compare lef: no macro with a size in {path}")
    return macro, size, pins, obstructions


def place(rect, origin, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def via_layers(name):
    found = re.match(r'VIA(\d)(\d)', name, re.I)
    return [f"M{found.group(1)}", f"M{found.group(2)}"] if found else []


def read_def(path):
    """Units, die, pins as in read_lef, wire points {layer: [(x, y)]} and component origins."""
    units = 1000
    die = None
    pins = {}
    points = defaultdict(list)
    origins = []
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif fields[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            statement.extend(fields)
            if not line.rstrip().endswith(";"):
                continue
            if section == "PINS":
                read_pin(statement, pins)
            elif section == "COMPONENTS":
                at = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
                if at:
                    origins.append((int(statement[at[0] + 2]), int(statement[at[0] + 3])))
            else:
                read_wires(statement, points)
            statement = []
    if die is None:
        raise SystemExit(f"compare lef: no DIEAREA in {path}")
    return units, die, pins, points, origins


def read_pin(words, pins):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = set()
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            values = [int(value) for value in words[index + 3:index + 10] if re.fullmatch(r'-?\d+', value)][:4]
            pending.append((words[index + 1], tuple(values)))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
            shapes.update((layer, place(rect, origin, orientation)) for layer, rect in pending)
            pending = []
        index += 1
    if pending:
        raise SystemExit(f"compare lef: DEF pin {name} has shapes without a placement")
    pins[name] = [direction, use, shapes]


def read_wires(words, points):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points[layer].append(last)
            index += 4 if words[index + 3] == ")" else 5
            continue
        if layer and last and word.upper().startswith("VIA"):
            for other in via_layers(word):
                points[other].append(last)
        index += 1


def covered(rects, points):
    """Points that no rectangle covers."""
    if not rects:
        return list(points)
    box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    outside = []
    for x, y in points:
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            outside.append((x, y))
        elif not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
            outside.append((x, y))
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--label", default="view")
    parser.add_argument("--summary")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    # Read both
    print(f"compare lef: reading {args.def_file}")
    units, die, def_pins, points, origins = read_def(args.def_file)
    macro, size, lef_pins, obstructions = read_lef(args.lef, units)
    faults = []

    # Compare the outline
    if die[:2] != (0, 0) or size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"outline: LEF {size}, DEF die {die}")

    # Compare every pin: direction, use and shapes
    shapes = 0
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"pin {name}: only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        ours, theirs = def_pins[name], lef_pins[name]
        if ours[0] != theirs[0]:
            faults.append(f"pin {name}: direction {theirs[0]} in the LEF, {ours[0]} in the DEF")
        if ours[1] != theirs[1]:
            faults.append(f"pin {name}: use {theirs[1]} in the LEF, {ours[1]} in the DEF")
        if ours[2] != theirs[2]:
            extra = sorted(theirs[2] - ours[2])[:2]
            lost = sorted(ours[2] - theirs[2])[:2]
            faults.append(f"pin {name}: shapes differ, LEF only {extra}, DEF only {lost}")
        shapes += len(ours[2])

    # Check that obstructions or pins cover every wire and via of the layout, and the cells on M1
    pin_rects = defaultdict(list)
    for _, _, pin_shapes in def_pins.values():
        for layer, rect in pin_shapes:
            pin_rects[layer].append(rect)
    if origins:
        points["M1"].extend(origins)
    total = 0
    for layer in sorted(points):
        total += len(points[layer])
        outside = covered(obstructions.get(layer, []), points[layer])
        outside = covered(pin_rects.get(layer, []), outside) if outside else outside
        if outside:
            faults.append(f"layer {layer}: {len(outside)} of {len(points[layer])} wire points outside the "
                          f"obstructions and pins, first at {outside[0]}")

    # Note the shapes that reach past the outline, which the layout may hold too
    outside = []
    for layer_rects in [[rect for _, rect in pin[2]] for pin in lef_pins.values()] + list(obstructions.values()):
        for rect in layer_rects:
            reach = max(-rect[0], -rect[1], rect[2] - size[0], rect[3] - size[1])
            if reach > 0:
                outside.append(reach)
    if outside:
        print(f"compare lef: note: {len(outside)} LEF shapes reach past the outline, by up to {max(outside) / units:.3f} um")

    print(f"compare lef: {args.label}, macro {macro}, {len(lef_pins)} pins with {shapes} shapes, "
          f"{total} wire and cell points on {len(points)} layers, obstructions on {len(obstructions)} layers")
    for fault in faults[:args.show]:
        print(f"  fault: {fault}")
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(f"{args.label} {len(lef_pins)} {shapes} {len(faults)}\n")
    if faults:
        print(f"compare lef: FAIL, {len(faults)} faults")
        return 1
    print("compare lef: PASS, every pin equal and every wire covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
