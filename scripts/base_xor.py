#!/usr/bin/env python3
# Base-layer XOR of two layouts

import argparse
import math
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_SPEC = re.compile(r"^(?:([A-Za-z][\w.]*)=)?(\d+)/(\d+|\*)$")


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # Exit 1 on a bad command line too, so that no caller takes exit 2 for a pass of some other kind
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"base_xor: error: {message}", file=sys.stderr)
        sys.exit(1)


class Log:
    def __init__(self, path):
        self.file = open(path, "w") if path else None

    def say(self, text=""):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")
            self.file.flush()


def parse_layers(words, wildcard):
    layers = []
    for word in " ".join(words).replace(",", " ").split():
        match = LAYER_SPEC.match(word)
        if not match or (match.group(3) == "*" and not wildcard):
            raise Failure(f"cannot read the layer '{word}' (NAME=LAYER/DATATYPE{' or LAYER/*' if wildcard else ''})")
        datatype = None if match.group(3) == "*" else int(match.group(3))
        name = match.group(1) or f"{match.group(2)}/{match.group(3)}"
        layers.append((name, int(match.group(2)), datatype))
    return layers


def read_layout(path, top_name, log, label):
    if not path.is_file():
        raise Failure(f"layout {label} not found: {path}")
    log.say(f"base_xor: reading {label}: {path}")
    start = time.time()
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"layout {label} has no cell {top_name}")
    log.say(f"base_xor: {label} read in {time.time() - start:.1f} s, {layout.cells()} cells, dbu {layout.dbu} um")
    return layout, top


def layer_index(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(number, datatype))
    return index


def holds_shapes(layout, top, index):
    return not layout.begin_shapes(top, index).at_end()


def unclassified_layers(layout, top, compared, ignored):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in compared or any(info.layer == number and datatype in (None, info.datatype)
                                  for _, number, datatype in ignored):
            continue
        if holds_shapes(layout, top, index):
            found.append(f"{info.layer}/{info.datatype}")
    return found


def polygon_xor(pairs, dbu, threads, tile_um, log):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    outputs = []
    for number, (iter_a, iter_b) in enumerate(pairs):
        processor.input(f"a{number}", iter_a)
        processor.input(f"b{number}", iter_b)
        region = db.Region()
        processor.output(f"x{number}", region)
        outputs.append(region)

        # Clip both sides to the tile before the XOR: a shape that crosses tiles is then cut at their edges, and the
        # pieces are joined again when the result is merged. A layout within one tile is not tiled, and _tile is nil.
        processor.queue(f"_output(x{number}, _tile ? (a{number} & _tile) ^ (b{number} & _tile) : a{number} ^ b{number}, "
                        "false)")

    start = time.time()
    processor.execute("base-layer XOR")
    log.say(f"base_xor: XOR of {len(pairs)} layers in {time.time() - start:.1f} s")
    return [region.merged() for region in outputs]


def text_marks(layout, top, index, trans):
    marks = Counter()
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes, trans).each():
        marks[(text.string, text.x, text.y)] += 1
    return marks


def text_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, trans_b):
    marks_a = text_marks(layout_a, top_a, index_a, db.ICplxTrans())
    marks_b = text_marks(layout_b, top_b, index_b, trans_b)
    if not marks_a and not marks_b:
        return None
    return sum(((marks_a - marks_b) + (marks_b - marks_a)).values())


def compare(args, log):
    compared = parse_layers(args.layers, wildcard=False)
    ignored = parse_layers(args.ignore or [], wildcard=True)
    keys = [(number, datatype) for _, number, datatype in compared]
    if len(set(keys)) != len(keys):
        raise Failure("a layer is listed twice")
    if args.threads < 1 or not args.tile_um > 0:
        raise Failure("threads and tile size must be positive")

    layout_a, top_a = read_layout(Path(args.layout_a), args.top, log, "A")
    layout_b, top_b = read_layout(Path(args.layout_b), args.top, log, "B")
    # Scale B's labels to A's database unit by hand, because the tiling processor scales only the polygons
    trans_b = db.ICplxTrans(layout_b.dbu / layout_a.dbu)
    problems = []

    # Find layers that hold shapes but are in neither list
    for label, layout, top in (("A", layout_a, top_a), ("B", layout_b, top_b)):
        extra = unclassified_layers(layout, top, set(keys), ignored)
        if extra:
            problems.append(f"{label} holds shapes on layers in neither list: {' '.join(extra)}")

    # Pair the layers of both sides
    pairs = []
    empty = set()
    indexes = []
    for name, number, datatype in compared:
        index_a = layer_index(layout_a, number, datatype)
        index_b = layer_index(layout_b, number, datatype)
        indexes.append((index_a, index_b))
        if not holds_shapes(layout_a, top_a, index_a):
            empty.add(name)
            problems.append(f"{name} ({number}/{datatype}) holds no shapes in A")
        pairs.append((layout_a.begin_shapes(top_a, index_a), layout_b.begin_shapes(top_b, index_b)))

    box = top_a.dbbox() + top_b.dbbox()
    tiles = math.ceil(box.width() / args.tile_um) * math.ceil(box.height() / args.tile_um)
    log.say(f"base_xor: {len(compared)} layers of {args.top}, about {tiles} tiles of {args.tile_um} um, "
            f"{args.threads} threads")
    results = polygon_xor(pairs, layout_a.dbu, args.threads, args.tile_um, log)

    # Compare the labels flat, on one thread
    start = time.time()
    labels = [text_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, trans_b) for index_a, index_b in indexes]
    log.say(f"base_xor: labels compared in {time.time() - start:.1f} s")

    # Report each layer and the total
    log.say()
    log.say(f"{'layer':<14}{'number':<9}{'polygons':>10}{'area (um2)':>16}{'labels':>9}  note")
    total_polygons = 0
    total_area = 0.0
    total_labels = 0
    differing = []
    for (name, number, datatype), region, label_count in zip(compared, results, labels):
        polygons = region.count()
        area = region.area() * layout_a.dbu ** 2
        total_polygons += polygons
        total_area += area
        total_labels += label_count or 0
        note = "no shapes in A" if name in empty else ("differs" if polygons or label_count else "")
        label_text = "-" if label_count is None else str(label_count)
        log.say(f"{name:<14}{f'{number}/{datatype}':<9}{polygons:>10}{area:>16.6f}{label_text:>9}  {note}".rstrip())
        if polygons or label_count:
            differing.append(name)
    log.say(f"{'total':<23}{total_polygons:>10}{total_area:>16.6f}{total_labels:>9}")
    if differing:
        problems.append(f"{len(differing)} layers differ: {' '.join(differing)}")
    log.say()
    return problems, len(compared)


def main():
    parser = Parser(description="XOR of the base layers of two GDS files, flat on one top cell")
    parser.add_argument("layout_a", help="revision A")
    parser.add_argument("layout_b", help="revision B")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layers", nargs="+", required=True, metavar="NAME=L/D",
                        help="base layers, each of which must hold shapes in A")
    parser.add_argument("--ignore", nargs="+", metavar="L/D", help="layers left out, L/* for every datatype")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--log", help="copy of the report")
    args = parser.parse_args()

    log = Log(args.log)
    start = time.time()
    try:
        problems, layer_count = compare(args, log)
    except Failure as error:
        problems, layer_count = [str(error)], 0
    except Exception as error:
        problems, layer_count = [f"{type(error).__name__}: {error}"], 0

    for problem in problems:
        log.say(f"base_xor: {problem}")
    verdict = "FAIL" if problems else "PASS"
    log.say(f"base_xor: {verdict}, {layer_count} base layers compared in {time.time() - start:.1f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
