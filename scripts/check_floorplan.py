#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the flow's floorplan settings."""

import argparse
import json
import re
import sys
from collections import defaultdict

TILE_PIN_SIDES = {
    "pair_word": "N", "pair_valid": "N", "pair_ready": "N", "pair_tile_ready": "N",
    "fill_": "E", "evict_": "E", "ctrl_": "E", "reg_": "E", "tile_id": "E", "clk": "E", "rst_n": "E",
    "scan_": "S",
}
CLUSTER_PIN_SIDES = {
    "pair_": "N", "atom_in_": "S", "result_out_": "S", "clk": "S", "rst_n": "S", "scan_": "S",
    "ring_in_": "W", "ring_clk": "W", "ring_rst_n": "W", "ring_out_": "E",
}
MACRO_PREFIXES = ("fakeram", "fakeregfile", "gb_tile")
ENDCAP_OR_TAP = ("TAPCELL",)
SITE_X = 0.054
ROW_Y = 0.270
MARGIN = 1.08
SIDE_HALO = 1.08
BANK_MASTER = "fakeregfile_128x64"
BANK_STACK = 3


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append({"name": name, "master": master, "status": place.group(1),
                               "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                               "orient": place.group(4)})
        else:
            components.append({"name": name, "master": master, "status": "UNPLACED"})
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place and layer:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for block in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = block.split()[0]
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
    return units, die, components, pins, nets


OUTPUT_PINS = {"QN", "Q", "Y", "L", "H", "GCLK", "CON", "SN"}
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB)")


def connection_maps(placed, nets):
    """Net of each instance pin, and the driver of each net."""
    pin_net = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            master = placed.get(inst, {}).get("master", "")
            if inst != "PIN" and (pin in OUTPUT_PINS or (master == "gb_tile" and pin.startswith("scan_out"))):
                driver[net] = (inst, pin)
    return pin_net, driver


def check_spares(placed, nets, clock_port, failures):
    """Every spare flop is in a chain and is clocked from the port through buffers and inverters only."""
    pin_net, driver = connection_maps(placed, nets)
    spares = [name for name, c in placed.items() if name.startswith("spare_") and c["master"].startswith("SDFH")]
    if not spares:
        failures.append("no spare scan flop found")
        return
    unclocked = []
    for spare in spares:
        net = pin_net.get((spare, "CLK"))
        reason = None
        for _ in range(64):
            if net is None:
                reason = "open clock pin"
                break
            if ("PIN", clock_port) in nets[net]:
                break
            source = driver.get(net)
            if source is None:
                reason = f"clock net {net} has no driver"
                break
            master = placed[source[0]]["master"]
            if not CLOCK_PATH.match(master):
                reason = f"clock comes from {source[0]} ({master})"
                break
            net = pin_net.get((source[0], "A"))
        else:
            reason = "clock path deeper than 64 cells"
        if reason:
            unclocked.append((spare, reason))
    outside = []
    for spare in spares:
        # Back to a scan input port, then on to a scan output port
        ends = []
        for step_pin, towards in (("SI", "back"), ("QN", "on")):
            net = pin_net.get((spare, step_pin))
            end = None
            for _ in range(100000):
                if net is None:
                    break
                connections = nets[net]
                if towards == "back":
                    if any(inst == "PIN" and pin.startswith("scan_in") for inst, pin in connections):
                        end = "scan_in"
                        break
                    source = driver.get(net)
                    if source is None:
                        break
                    inst, pin = source
                    master = placed[inst]["master"]
                    if master == "gb_tile":
                        end = "block"
                        break
                    step = "SI" if master.startswith("SDFH") else "A" if CLOCK_PATH.match(master) else None
                    net = pin_net.get((inst, step)) if step else None
                else:
                    if any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in connections):
                        end = "scan_out"
                        break
                    # The next link hangs on this net, or behind buffers and inverters that also feed logic
                    following = None
                    frontier = [net]
                    for _ in range(12):
                        links = [(inst, pin) for front in frontier for inst, pin in nets[front] if inst != "PIN" and
                                 ((pin == "SI" and placed[inst]["master"].startswith("SDFH")) or
                                  (placed[inst]["master"] == "gb_tile" and pin.startswith("scan_in")))]
                        outputs = [front for front in frontier if any(inst == "PIN" and pin.startswith("scan_out")
                                                                      for inst, pin in nets[front])]
                        if links or outputs:
                            following = links[0] if links else ("PIN", "scan_out")
                            break
                        frontier = [pin_net.get((inst, "Y")) for front in frontier for inst, pin in nets[front]
                                    if inst != "PIN" and pin == "A" and CLOCK_PATH.match(placed[inst]["master"])]
                        frontier = [front for front in frontier if front]
                    if following is None:
                        break
                    if following[0] == "PIN":
                        end = "scan_out"
                        break
                    inst, pin = following
                    if placed[inst]["master"] == "gb_tile":
                        end = "block"
                        break
                    net = pin_net.get((inst, "QN"))
            ends.append(end)
        if None in ends:
            outside.append(spare)
    print(f"check_floorplan: {len(spares)} spare flops, {len(spares) - len(unclocked)} clocked from {clock_port} "
          f"through buffers and inverters, {len(spares) - len(outside)} in a chain")
    for spare, reason in unclocked[:5]:
        print(f"check_floorplan: spare flop {spare}: {reason}")
    if unclocked:
        failures.append(f"{len(unclocked)} spare flops are not on the ungated tree of {clock_port}, such as {unclocked[0][0]}")
    if outside:
        failures.append(f"{len(outside)} spare flops are in no scan chain, such as {outside[0]}")


def check_m1(path, placed, nets, taps, failures):
    """No M1 wire or patch on the spares' nets and on the nets that the patch taps."""
    pin_net, _ = connection_maps(placed, nets)
    wanted = {net for net, connections in nets.items() if any(inst.startswith("spare_") for inst, _ in connections)}
    missing = []
    if taps:
        for line in open(taps):
            words = line.split()
            if len(words) < 2 or words[0].startswith("#"):
                continue
            kind, name = words[0], words[1]
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            if kind == "net":
                found = name if name in nets else escaped if escaped in nets else None
            elif kind == "pin":
                found = pin_net.get((name, words[2])) or pin_net.get((escaped, words[2]))
            else:
                found = name if name in nets else next((n for n, c in nets.items() if ("PIN", name) in c), None)
            if found is None:
                missing.append(" ".join(words))
            else:
                wanted.add(found)
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    total = 0
    on_wanted = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if "+ ROUTED" not in block:
            continue
        routed = block.split("+ ROUTED", 1)[1]
        shapes = 0
        for segment in re.split(r"\bNEW\b", routed):
            words = segment.split()
            if words and words[0] == "M1" and (segment.count("(") >= 2 or "RECT" in segment):
                shapes += 1
        total += shapes
        if shapes and name in wanted:
            on_wanted.append(name)
    print(f"check_floorplan: {total} M1 wires and patches in the routed nets, "
          f"{len(on_wanted)} of them on the {len(wanted)} spare and tapped nets")
    if missing:
        failures.append(f"{len(missing)} taps of the patch are not in the layout, such as {missing[0]}")
    if on_wanted:
        failures.append(f"{len(on_wanted)} spare or tapped nets have M1 wires, such as {on_wanted[0]}")


def side_of(x, y, die):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def expected_side(name, table):
    base = name.split("[")[0]
    best = None
    for prefix, side in table.items():
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, side)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("plan", help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--spare-min", type=float, default=0.015, help="least share of spare cells in the cell area")
    parser.add_argument("--spare-max", type=float, default=0.03, help="largest share of spare cells in the cell area")
    parser.add_argument("--chains", type=int, default=0, help="stitched chains expected; 0 skips the chain check")
    parser.add_argument("--spare-clock", help="port whose ungated tree must clock every spare flop")
    parser.add_argument("--taps", help="nets and pins that the revision-B patch taps (kind and name a line)")
    parser.add_argument("--routed", action="store_true", help="check that no tapped or spare net has an M1 wire")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    failures = []
    print(f"check_floorplan: reading {args.def_file}")
    units, die, components, pins, nets = parse_def(args.def_file)

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    if not sizes:
        failures.append("no LEF sizes read")

    # Outline
    if [round(v, 3) for v in die] != [round(v, 3) for v in plan["die"]]:
        failures.append(f"die {die} differs from the plan {plan['die']}")
    print(f"check_floorplan: die {die[2]:.2f} x {die[3]:.2f} um")
    if plan["level"] == "gb_cluster":
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        print(f"check_floorplan: aspect {ratio:.2f}")
        if abs(ratio - 6.0) > 0.1:
            failures.append(f"aspect {ratio:.2f} is not 6:1")

    # Placement status
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")

    # Macros, orientation and columns
    placed = {c["name"]: c for c in components if c["status"] != "UNPLACED"}
    macro_boxes = []
    for macro in plan["macros"]:
        found = [c for c in placed.values() if c["master"] == macro["master"]
                 and abs(c["x"] - macro["x"]) < 0.2 and abs(c["y"] - macro["y"]) < 0.2]
        if not found:
            failures.append(f"macro {macro['name']} ({macro['master']}) is not at {macro['x']}, {macro['y']}")
            continue
        if found[0]["orient"] != {"MY": "FN", "R0": "N"}[macro["orient"]]:
            failures.append(f"macro {found[0]['name']} has orientation {found[0]['orient']}")
        if found[0]["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {found[0]['name']} is not fixed")
        macro_boxes.append((macro, (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])))
    # Planned blocks on the placement grid, placed blocks inside the die
    # The placer shifts a block by up to one M4 pitch so that its pins lie on the tracks, so the grid is checked on the
    # plan and the die on the DEF.
    planned = [(m["name"], m["x"], m["y"]) for m in plan["macros"]] + [(t["name"], t["x"], t["y"]) for t in plan.get("tiles", [])]
    for name, x, y in planned:
        off_grid = [axis for axis, value, grid in (("x", x - die[0], SITE_X), ("y", y - die[1], ROW_Y))
                    if abs(value / grid - round(value / grid)) > 1e-3]
        if off_grid:
            failures.append(f"{name} at {x}, {y} is off the placement grid in {' and '.join(off_grid)}")
    blocks = [c for c in placed.values() if c["master"].startswith(MACRO_PREFIXES)]
    for block in blocks:
        if block["master"] not in sizes:
            failures.append(f"no LEF size for {block['master']} of {block['name']}")
            continue
        width, height = sizes[block["master"]]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if block["x"] < die[0] or block["y"] < die[1] or block["x"] + width > die[2] + 1e-6 or block["y"] + height > die[3] + 1e-6:
            failures.append(f"{block['name']} reaches outside the die")
    print(f"check_floorplan: {len(planned)} planned blocks on the placement grid and {len(blocks)} placed blocks in the die checked")

    # Bank columns of the top, each with a passage on every layer above or below it
    if plan["level"] == "gb_cluster":
        columns = defaultdict(list)
        for macro, box in macro_boxes:
            if macro["master"] == BANK_MASTER:
                columns[round(box[0], 2)].append(box)
        for x, boxes in sorted(columns.items()):
            low = min(box[1] for box in boxes) - SIDE_HALO - (die[1] + MARGIN)
            high = die[3] - MARGIN - (max(box[3] for box in boxes) + SIDE_HALO)
            bank_height = boxes[0][3] - boxes[0][1]
            print(f"check_floorplan: bank column at x {x:.2f}, {len(boxes)} register files, "
                  f"passages {low:.2f} um below and {high:.2f} um above")
            if len(boxes) > BANK_STACK:
                failures.append(f"bank column at x {x:.2f} holds {len(boxes)} register files, more than {BANK_STACK}")
            if low + high < bank_height - 1e-6:
                failures.append(f"bank column at x {x:.2f} leaves {low + high:.2f} um of passage, "
                                f"less than one register file's {bank_height:.2f} um")

    if plan["level"] == "gb_tile":
        core = plan["core"]
        for macro, box in macro_boxes:
            if not macro["orient"] == "MY":
                failures.append(f"tile macro {macro['name']} does not face the top's side")
        columns = defaultdict(float)
        for macro, box in macro_boxes:
            columns[round(box[0], 2)] += box[3] - box[1]
        for x, height in columns.items():
            if height < 84.0 - 0.01:
                failures.append(f"macro column at x {x} is {height:.2f} um tall, not full height")

    # Keep-outs around macros
    cells = [c for c in placed.values() if c["master"] in sizes and not c["master"].startswith(MACRO_PREFIXES)]
    for macro, box in macro_boxes:
        hard = macro["hard"]
        # Compare to half a database unit, since a cell that abuts a keep-out sums to its edge only within rounding
        slack = 0.5 / units
        inside = [c["name"] for c in cells if not c["master"].startswith(ENDCAP_OR_TAP)
                  and hard[0] + slack < c["x"] + sizes[c["master"]][0] and c["x"] < hard[2] - slack
                  and hard[1] + slack < c["y"] + sizes[c["master"]][1] and c["y"] < hard[3] - slack]
        if inside:
            failures.append(f"{len(inside)} cells inside the keep-out of {macro['name']}, such as {inside[0]}")

    # Spare cells' share of the cell area
    logic_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells
                     if not c["master"].startswith(("FILLER", "DECAP") + ENDCAP_OR_TAP))
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["name"].startswith("spare_"))
    if logic_area > 0:
        share = spare_area / logic_area
        print(f"check_floorplan: spare cells {100 * share:.2f}% of the cell area ({spare_area:.1f} of {logic_area:.0f} um2)")
        if not args.spare_min <= share <= args.spare_max:
            failures.append(f"spare share {100 * share:.2f}% is outside {100 * args.spare_min:.1f} to {100 * args.spare_max:.1f}%")

    # Utilization over the core less the macros' footprints
    if plan["level"] == "gb_tile":
        core = plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum(m["width"] * m["height"] for m, _ in macro_boxes)
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells
                        if not c["master"].startswith(("FILLER", "DECAP")))
        utilization = cell_area / (core_area - macro_area)
        print(f"check_floorplan: utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 over {core_area - macro_area:.0f} um2)")
        if abs(utilization - args.utilization) > args.tolerance:
            failures.append(f"utilization {100 * utilization:.1f}% is not near {100 * args.utilization:.0f}%")

    # Utilization of the top's own cells over the die less the tiles' and macros' footprints, reported only
    if plan["level"] == "gb_cluster":
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        blocks = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed.values()
                     if c["master"].startswith(MACRO_PREFIXES) and c["master"] in sizes)
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells
                        if not c["master"].startswith(("FILLER", "DECAP")))
        print(f"check_floorplan: utilization {100 * cell_area / (die_area - blocks):.1f}% "
              f"({cell_area:.0f} um2 over {die_area - blocks:.0f} um2)")

    # Tile placement and channels in the cluster
    if plan["level"] == "gb_cluster":
        tiles = sorted((c for c in placed.values() if c["master"] == "gb_tile"), key=lambda c: c["x"])
        if len(tiles) != 4:
            failures.append(f"{len(tiles)} tiles placed, not 4")
        for tile in tiles:
            expect = next((t for t in plan["tiles"] if t["name"] == tile["name"].replace("\\", "")), None)
            if expect and tile["orient"] != {"MY": "FN", "R0": "N"}[expect["orient"]]:
                failures.append(f"{tile['name']} has orientation {tile['orient']}")
        width = plan["tiles"][0]["width"]
        for left, right in zip(tiles, tiles[1:]):
            channel = right["x"] - (left["x"] + width)
            if channel < 0:
                failures.append(f"{left['name']} overlaps {right['name']}")
        for left, right in ((0, 1), (2, 3)):
            if len(tiles) == 4:
                channel = tiles[right]["x"] - (tiles[left]["x"] + width)
                print(f"check_floorplan: channel {tiles[left]['name']} to {tiles[right]['name']} {channel:.2f} um")
                if channel > plan["channel_max"]:
                    failures.append(f"channel of {channel:.2f} um exceeds {plan['channel_max']} um")

    # Pin sides and layers
    table = TILE_PIN_SIDES if plan["level"] == "gb_tile" else CLUSTER_PIN_SIDES
    allowed = {"gb_tile": ("M4", "M5"), "gb_cluster": ("M4", "M5", "M6", "M7")}[plan["level"]]
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = expected_side(name, table)
        if side is None:
            failures.append(f"pin {name} has no side in the settings")
        elif side_of(x, y, die) != side:
            failures.append(f"pin {name} is on side {side_of(x, y, die)}, not {side}")
        if layer not in allowed:
            failures.append(f"pin {name} is on {layer}")
    print(f"check_floorplan: {len(pins)} pins checked")

    # Scan chains
    if args.chains:
        driven = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if pin == "SI":
                    driven[net].append(inst)
        stitched = 0
        for index in range(args.chains):
            port = f"scan_out[{index}]"
            net = next((n for n, conns in nets.items() if ("PIN", port) in conns), None)
            if net is None:
                failures.append(f"{port} is not connected")
                continue
            sources = [inst for inst, pin in nets[net] if pin == "QN" or (pin.startswith("scan_out")
                       and placed.get(inst, {}).get("master") == "gb_tile")]
            # Follow the repair buffers back to the chain's last flop, which can be a dozen deep on a long output
            for _ in range(64):
                if sources:
                    break
                buffers = [inst for inst, pin in nets[net] if pin == "Y" and placed.get(inst, {}).get("master", "").startswith("BUF")]
                if not buffers:
                    break
                net = next((n for n, conns in nets.items() if (buffers[0], "A") in conns), None)
                if net is None:
                    break
                sources = [inst for inst, pin in nets[net] if pin == "QN" or (pin.startswith("scan_out")
                           and placed.get(inst, {}).get("master") == "gb_tile")]
            if not sources:
                failures.append(f"{port} is not driven by a scan flop")
                continue
            stitched += 1
        print(f"check_floorplan: {stitched} of {args.chains} chains end at a scan flop")
        loose = [c["name"] for c in placed.values() if c["master"].startswith("SDFH")
                 and not any(c["name"] in insts for insts in driven.values())]
        if loose:
            failures.append(f"{len(loose)} scan flops have no scan input, such as {loose[0]}")

    if args.spare_clock:
        check_spares(placed, nets, args.spare_clock, failures)
    if args.routed:
        check_m1(args.def_file, placed, nets, args.taps, failures)

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
