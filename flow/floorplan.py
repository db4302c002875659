#!/usr/bin/env python3
"""Floorplan generator for the tile and the cluster strip."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_X = 0.054
ROW_Y = 0.270
MARGIN = 1.08
UTILIZATION = 0.53
CHANNEL = 5.4
PIN_HALO = 4.32
SIDE_HALO = 1.08
ASPECT = 6.0
TOP_ESTIMATE_CELLS = 16000
# A bank column holds at most three register files, so that a passage on M2 to M4 stays free above and below it.
BANK_STACK = 3
# Outer columns first. The inner one holds two and so has the widest passages, because every wire between the
# middle and the outer columns, the records and the outer tiles crosses it.
BANK_COLUMNS = (3, 3, 2)
# Rows between the tiles and the die's north and south edges hold the buffers of the ports above and below them
TILE_EDGE = 2.7

# Placement grows the synthesized area by the scan swap, taps, spares and repair buffers.
GROWTH = 1.08
M5_TRACKS = (0.012, 0.048)
PIN_EDGE = 0.024
SCAN_EXTRA = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.3645 - 0.3159, "DFFHQNx3": 0.4131 - 0.3402}

TILE_MACROS = {"cache": "fakeram_256x128", "descr": "fakeram_256x64", "kernel": "fakeram_256x64"}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def clear_of_track_midpoints(macro, width):
    """Move a memory by one site where its pin column stands midway between two M5 tracks.

    Its pins are 24 nm squares on M4 at one edge. The router reached such a pin, midway between the tracks above it,
    only with a wire into the supply stripe beside it (register files at x 490.968 um in two cluster runs).
    """
    centre = macro["x"] + (width - PIN_EDGE / 2 if macro["orient"] == "MY" else PIN_EDGE / 2)
    offset = round((centre - M5_TRACKS[0]) % M5_TRACKS[1], 4)
    if abs(offset - M5_TRACKS[1] / 2) < 0.005:
        macro["x"] = round(macro["x"] + SITE_X, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def netlist_area(netlist, sizes, top):
    """Standard-cell area, macro area and flop count of the top module of a structural netlist."""
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    cells = 0
    std_area = 0.0
    macro_area = 0.0
    extra = 0.0
    for cell in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?[\\\w$.\[\]]+\s*\(", match.group(1), re.M):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if height > 1.0:
            macro_area += width * height
            continue
        cells += 1
        std_area += width * height
        base = cell.split("_ASAP7")[0]
        extra += SCAN_EXTRA.get(base, 0.0)
    return {"cells": cells, "std_area": std_area, "macro_area": macro_area, "scan_extra": extra}


def bank_stack(sizes, core_height):
    """Register files in one column of the top's region, at most the stack that leaves a passage."""
    bank_height = sizes["fakeregfile_128x64"][1]
    return max(1, min(BANK_STACK, int((core_height - 2 * SIDE_HALO + 1e-6) // bank_height)))


def tallest_column(sizes):
    """Strip height that a bank column of three with a passage of one register file's height needs."""
    bank_height = sizes["fakeregfile_128x64"][1]
    return BANK_STACK * bank_height + bank_height + 2 * SIDE_HALO + 2 * MARGIN


def region_width(sizes, height, average_cell):
    """Top's region: record and bank columns with their halos, the radius table and the logic between."""
    core_height = height - 2 * MARGIN
    record = sizes["fakeram_256x128"][0] + PIN_HALO + SIDE_HALO
    bank = sizes["fakeregfile_128x64"][0] + PIN_HALO + SIDE_HALO
    radius = sizes["fakeram7_256x34"][0] + PIN_HALO + SIDE_HALO
    bank_columns = 2 * math.ceil(8 / bank_stack(sizes, core_height))
    logic = TOP_ESTIMATE_CELLS * average_cell * GROWTH / UTILIZATION / core_height
    return 4 * record + bank_columns * bank + radius + logic


def strip_height(tile_area, sizes, average_cell):
    """Height of a 6:1 strip of four tiles of the given area, their channels and the top's region."""
    height = tallest_column(sizes)
    for _ in range(50):
        width = 4 * tile_area / height + 4 * CHANNEL + region_width(sizes, height, average_cell)
        height = max(tallest_column(sizes), width / ASPECT)
    return height


def area(size):
    return size[0] * size[1]


def halo_boxes(x, y, width, height, pins_east):
    """Soft keep-out on the pin edge for hold buffers, and narrow hard keep-outs on the other edges."""
    if pins_east:
        pin = (x + width, y, x + width + PIN_HALO, y + height)
        hard = (x - SIDE_HALO, y - SIDE_HALO, x + width, y + height + SIDE_HALO)
    else:
        pin = (x - PIN_HALO, y, x, y + height)
        hard = (x, y - SIDE_HALO, x + width + SIDE_HALO, y + height + SIDE_HALO)
    return {"pin": [round(v, 4) for v in pin], "hard": [round(v, 4) for v in hard]}


def tile_plan(args, sizes):
    synth = netlist_area(args.netlist, sizes, "gb_tile")
    placed = (synth["std_area"] + synth["scan_extra"]) * GROWTH
    macro_area = sum(area(sizes[m]) for m in TILE_MACROS.values())
    core_area = macro_area + placed / UTILIZATION
    average_cell = synth["std_area"] / max(synth["cells"], 1)
    height = snap_up(strip_height(core_area + 2 * MARGIN * math.sqrt(core_area), sizes, average_cell), 2 * ROW_Y)

    core_height = snap(height - 2 * MARGIN, ROW_Y)
    column_height = sizes["fakeram_256x128"][1]
    if core_height < column_height + 2 * SIDE_HALO:
        core_height = snap(column_height + 2 * SIDE_HALO + 2 * ROW_Y, ROW_Y)
    core_width = snap(core_area / core_height, SITE_X)

    # Keep the outline of the RTL freeze once it is given
    if args.die:
        core_width = round(args.die[0] - 2 * MARGIN, 4)
        core_height = round(args.die[1] - 2 * MARGIN, 4)
    die = [0.0, 0.0, round(core_width + 2 * MARGIN, 4), round(core_height + 2 * MARGIN, 4)]
    core = [MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4)]

    # Tables in the outer column, the cache in the next, both with pins toward the top's side
    table_width, table_height = sizes["fakeram_256x64"]
    cache_width, cache_height = sizes["fakeram_256x128"]
    middle = core[1] + core_height / 2
    table_x = core[0]
    gap = snap(PIN_HALO + args.table_logic + SIDE_HALO, SITE_X)
    cache_x = snap(table_x + table_width + gap, SITE_X)
    descr_y = snap(middle - table_height, ROW_Y)
    macros = [
        {"name": "descr", "master": "fakeram_256x64", "x": table_x, "y": descr_y, "orient": "MY"},
        {"name": "kernel", "master": "fakeram_256x64", "x": table_x, "y": snap_up(descr_y + table_height, ROW_Y), "orient": "MY"},
        {"name": "cache", "master": "fakeram_256x128", "x": cache_x, "y": snap(middle - cache_height / 2, ROW_Y), "orient": "MY"},
    ]
    for macro in macros:
        width, mheight = sizes[macro["master"]]
        macro["width"], macro["height"] = width, mheight
        clear_of_track_midpoints(macro, width)
        macro.update(halo_boxes(macro["x"], macro["y"], width, mheight, pins_east=True))

    logic_x = cache_x + cache_width + PIN_HALO
    pins = {
        "north": {"pair_word": [logic_x, die[2] - 12.0], "pair_control": [die[2] - 12.0, die[2] - 2.0]},
        "east": {"interface": [2.0, die[3] - 2.0], "clock": [die[3] / 2 - 3.0, die[3] / 2 + 3.0]},
        "south": {"scan": [logic_x, die[2] - 2.0]},
    }
    return {
        "level": "gb_tile", "die": die, "core": core, "macros": macros, "pins": pins,
        "utilization_target": UTILIZATION, "synth": synth, "placed_area_estimate": round(placed, 1),
        "strip_height": round(height, 2), "layers": {"min": "M2", "max": "M5"},
    }


def cluster_plan(args, sizes):
    tile = json.loads(Path(args.tile_plan).read_text())
    tile_width, tile_height = sizes.get("gb_tile", tile["die"][2:4])
    tile_width = args.tile_width or tile_width
    tile_height = args.tile_height or tile_height
    # Keep the tiles off the die's edge, since no pin can stand where a block touches it
    height = snap_up(tile_height + 2 * TILE_EDGE, ROW_Y)
    width = snap(ASPECT * height, SITE_X * 4)
    die = [0.0, 0.0, width, height]
    core = [0.0, 0.0, width, height]

    # Tiles west to east, with the top's own region in the middle
    tile_x = [MARGIN, MARGIN + tile_width + CHANNEL, width - MARGIN - 2 * tile_width - CHANNEL, width - MARGIN - tile_width]
    tiles = []
    for index, x in enumerate(tile_x):
        tiles.append({"name": f"u_tile{index}", "master": "gb_tile", "x": round(math.floor(x / SITE_X + 1e-6) * SITE_X, 4), "y": TILE_EDGE,
                      "orient": "R0" if index < 2 else "MY", "width": tile_width, "height": tile_height})
    region = [round(tile_x[1] + tile_width + CHANNEL, 4), MARGIN, round(tile_x[2] - CHANNEL, 4), height - MARGIN]

    # Atom records outside, banks inside, crossbar and streams in the middle, pins toward the middle
    record_width, record_height = sizes["fakeram_256x128"]
    bank_width, bank_height = sizes["fakeregfile_128x64"]
    radius_width, radius_height = sizes["fakeram7_256x34"]
    middle = height / 2
    bank_pitch_y = snap_up(bank_height, ROW_Y)
    record_y = snap(middle - record_height / 2, ROW_Y)
    pitch_record = snap_up(record_width + PIN_HALO + SIDE_HALO, SITE_X)
    pitch_bank = snap_up(bank_width + PIN_HALO + SIDE_HALO, SITE_X)
    if sum(BANK_COLUMNS) != 8 or max(BANK_COLUMNS) > bank_stack(sizes, height - 2 * MARGIN):
        sys.exit(f"floorplan: bank columns {BANK_COLUMNS} do not hold eight register files per side")

    # Each bank column centred on the strip, so that its passages line up with the ends of the records
    def column(count):
        low = snap(middle - (count * bank_pitch_y - (bank_pitch_y - bank_height)) / 2, ROW_Y)
        return [round(low + row * bank_pitch_y, 4) for row in range(count)]

    macros = []
    x = region[0] + SIDE_HALO
    for index in (0, 1):
        macros.append({"name": f"record{index}", "master": "fakeram_256x128", "x": snap(x, SITE_X), "y": record_y, "orient": "MY"})
        x += pitch_record
    bank = 0
    for count in BANK_COLUMNS:
        for y in column(count):
            macros.append({"name": f"bank{bank}", "master": "fakeregfile_128x64", "x": snap(x, SITE_X), "y": y, "orient": "MY"})
            bank += 1
        x += pitch_bank
    west_end = x
    x = region[2] - SIDE_HALO - record_width
    for index in (3, 2):
        macros.append({"name": f"record{index}", "master": "fakeram_256x128", "x": snap(x, SITE_X), "y": record_y, "orient": "R0"})
        x -= pitch_record
    x += pitch_record - pitch_bank
    bank = 15
    for count in BANK_COLUMNS:
        for y in column(count):
            macros.append({"name": f"bank{bank}", "master": "fakeregfile_128x64", "x": snap(x, SITE_X), "y": y, "orient": "R0"})
            bank -= 1
        x -= pitch_bank
    east_end = x + pitch_bank

    # Radius table north of the middle, beside the sequencer, pins east toward the logic
    # It stands just east of the pair handshake pins, clear of the bank columns' north passages. West of those pins
    # the loader's write data registers sat at its pins and missed hold at FF.
    pair_control = [width / 2 - 6.0, width / 2 + 6.0]
    radius_x = min(east_end - SIDE_HALO - PIN_HALO - radius_width, pair_control[1] + SIDE_HALO)
    macros.append({"name": "radius", "master": "fakeram7_256x34", "x": snap_up(radius_x, SITE_X),
                   "y": snap(height - MARGIN - SIDE_HALO - radius_height, ROW_Y), "orient": "MY"})
    if east_end - west_end < radius_width + PIN_HALO + 2 * SIDE_HALO + 10.0:
        sys.exit(f"floorplan: the top's middle is {east_end - west_end:.2f} um wide, too narrow for its logic")
    for macro in macros:
        mwidth, mheight = sizes[macro["master"]]
        macro["width"], macro["height"] = mwidth, mheight
        clear_of_track_midpoints(macro, mwidth)
        macro.update(halo_boxes(macro["x"], macro["y"], mwidth, mheight, pins_east=macro["orient"] == "MY"))

    # Channel beside each tile's interface pins, which takes the top's first register of each of its ports
    edges = []
    bounds = [tiles[1]["x"], region[0], region[2], tiles[2]["x"] + tile_width]
    for instance, bound in zip(tiles, bounds):
        low, high = (instance["x"] + tile_width, bound) if instance["orient"] == "R0" else (bound, instance["x"])
        edges.append({"tile": instance["name"], "box": [round(low, 4), TILE_EDGE, round(high, 4), round(TILE_EDGE + tile_height, 4)]})

    # Lane and scan pins right above and below the tiles' own pins, mirrored with tiles 2 and 3
    def span(tile, low, high):
        if tile["orient"] == "MY":
            return [round(tile["x"] + tile_width - high, 3), round(tile["x"] + tile_width - low, 3)]
        return [round(tile["x"] + low, 3), round(tile["x"] + high, 3)]

    lanes = [span(t, *tile["pins"]["north"]["pair_word"]) for t in tiles]
    pins = {
        "north": {"lanes": lanes, "pair_control": pair_control},
        "south": {"streams": [west_end, east_end], "clock": [width / 2 - 3.0, width / 2 + 3.0],
                  "scan": [region[0], west_end], "scan_in": span(tiles[0], *tile["pins"]["south"]["scan"]),
                  "scan_out": span(tiles[3], *tile["pins"]["south"]["scan"])},
        "west": {"ring_in": [middle - 10.0, middle + 10.0], "ring_clock": [middle - 16.0, middle - 11.0]},
        "east": {"ring_out": [middle - 10.0, middle + 10.0]},
    }
    return {
        "level": "gb_cluster", "die": die, "core": core, "tiles": tiles, "region": region, "macros": macros,
        "pins": pins, "edges": edges, "channel_max": 10.0, "layers": {"min": "M2", "max": "M7"},
        "region_span": [round(west_end, 3), round(east_end, 3)],
    }


def write_outputs(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    (out / "outline.mk").write_text(
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit\n"
        f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = ["# Generated by flow/floorplan.py; do not edit", "set floorplan_macros {"]
    for macro in plan["macros"]:
        lines.append("  {%s %s %.3f %.3f %s {%s} {%s}}" % (
            macro["name"], macro["master"], macro["x"], macro["y"], macro["orient"],
            " ".join(f"{v:.3f}" for v in macro["pin"]), " ".join(f"{v:.3f}" for v in macro["hard"])))
    lines.append("}")
    for instance in plan.get("tiles", []):
        lines.append("lappend floorplan_tiles {%s %.3f %.3f %s}" % (
            instance["name"], instance["x"], instance["y"], instance["orient"]))
    for edge in plan.get("edges", []):
        lines.append("lappend floorplan_edges {%s %s}" % (edge["tile"], " ".join(f"{v:.3f}" for v in edge["box"])))
    lines.append("set floorplan_pins {%s}" % json_to_tcl(plan["pins"]))
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def json_to_tcl(value):
    if isinstance(value, dict):
        return " ".join(f"{key} {{{json_to_tcl(item)}}}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(f"{{{json_to_tcl(item)}}}" if isinstance(item, (list, dict)) else f"{item:.3f}" for item in value)
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["gb_tile", "gb_cluster"])
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile-plan")
    parser.add_argument("--tile-width", type=float)
    parser.add_argument("--tile-height", type=float)
    parser.add_argument("--die", type=float, nargs=2, help="frozen die width and height of the tile")
    parser.add_argument("--table-logic", type=float, default=12.96)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    print(f"floorplan: read {len(sizes)} cell and macro sizes")
    plan = tile_plan(args, sizes) if args.level == "gb_tile" else cluster_plan(args, sizes)
    write_outputs(plan, Path(args.out))
    print(f"floorplan: {plan['level']} die {plan['die'][2]:.2f} x {plan['die'][3]:.2f} um, "
          f"{len(plan['macros'])} macros, written to {args.out}")


if __name__ == "__main__":
    main()
