#!/usr/bin/env python3
"""Breakdown of a level's workload power from its sign-off run's power check.

Reads the run's power/instances.tsv (each instance's internal, switching and leakage power at TT on the workload),
its report.json (the power figures), its activity/activity.tcl (each pin's toggle rate and share of time high) and
the level's limits (the fixed power added to each SRAM for the static drop). Prints

- the groups of the power check (clock network, registers, combinational logic, macros, I/O), rebuilt from the
  instances and compared with the run's figures, which they must match within 0.2%;
- leakage by threshold class at each corner given with --leakage (TSV files of flow/power/leakage.tcl);
- each unit's share, split into the same groups;
- each SRAM's clock-pin power and the share of cycles in which its enables are high;
- the register groups with the most power, with their output toggles per cycle;
- the five largest consumers that the design can change (unit and group), leaving out the fixed SRAM power and,
  at the top, the tiles, which are changed in the tile.

Any line of the inputs that does not parse, or a figure that the rebuilt groups miss, fails the run (exit 1).
"""

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_HZ = 1.0 / 0.937e-9

# Units of each level, by instance-name prefix; the first match wins
UNITS = {
    "tile": [
        ("multiplier pipeline", "u_lane.u_pair_math."),
        ("tables", "u_lane.u_tables."),
        ("lane: geometry", "u_lane.u_geometry."),
        ("lane: interpolation", "u_lane.u_interp."),
        ("lane: operand and section registers", "u_lane."),
        ("combining buffer", "u_buffer."),
        ("atom cache", "u_cache."),
        ("pair input", "u_input."),
        ("energy sum", "u_energy."),
        ("tile registers", "u_regs."),
    ],
    "cluster": [
        ("accumulator banks", "g_bank["),
        ("atom records", "u_records."),
        ("crossbar", "u_crossbar."),
        ("radius table", "u_radius."),
        ("chain factor", "u_chain."),
        ("fill multiplexer", "u_fill."),
        ("result streamer", "u_streamer."),
        ("bridge core", "u_bridge."),
        ("cluster energy", "u_energy."),
        ("atom loader", "u_loader."),
        ("sequencer", "u_sequencer."),
        ("ring node", "u_ring."),
        ("pair fan-out", "u_fanout."),
        ("cluster registers", "u_regs."),
        ("reset synchronizers", "u_core_reset_sync."),
        ("reset synchronizers", "u_ring_reset_sync."),
    ],
}
CLOCK_NAMES = ("clkbuf", "clkload", "clktrunk", "clkdelay", "clktap")
MACROS = ("fakeram", "fakeregfile")
BLOCKS = ("gb_tile",)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAME = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ENABLES = {"fakeram": [("clk", "ce_in")], "fakeregfile": [("rclk", "ren_in"), ("wclk", "wen_in")]}


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a figure does not parse")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_leakage(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "leakage_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                fail(f"{path}:{number}: a figure does not parse")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: a line does not parse: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_directions(paths):
    """Output pins of each Liberty cell (pins and buses)."""
    outputs = collections.defaultdict(set)
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pins read from the Liberty files")
    return outputs


def read_netlist(path, outputs):
    """Each instance's cell, input nets and output nets, from a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        ins, outs = [], []
        for pin, nets in connection.findall(body):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            (outs if pin in outputs.get(cell, ()) else ins).extend((pin, net) for net in nets)
        instances[name] = (cell, ins, outs)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def cone_units(level, instances, rows):
    """Unit of each cell whose name carries none: combinational cells take the unit of the nearest register or
    macro that they feed (a search backwards from every register and macro input at once); clock buffers take the
    unit that most of their loads belong to."""
    cells = {inst: cell for inst, cell, *_ in rows}
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, ins, outs) in instances.items():
        for pin, net in outs:
            driver[net] = name
        for pin, net in ins:
            loads[net].append(name)
    units = {}
    frontier = collections.deque()
    for name, (cell, ins, outs) in instances.items():
        group = group_of(name, cell)
        if group in ("registers", "macros", "blocks"):
            unit = unit_of(level, name) if group != "blocks" else "tiles' inputs"
            units[name] = unit
            for pin, net in ins:
                if pin in ("CLK", "clk", "rclk", "wclk"):
                    continue
                frontier.append((net, unit))
    while frontier:
        net, unit = frontier.popleft()
        source = driver.get(net)
        if source is None or source in units:
            continue
        cell, ins, outs = instances[source]
        if group_of(source, cell) != "combinational":
            continue
        units[source] = unit
        for pin, next_net in ins:
            frontier.append((next_net, unit))
    # Clock buffers and gates: the unit of most of their loads, else the tree's trunk
    clock = [name for name, (cell, ins, outs) in instances.items() if group_of(name, cell) == "clock network"]
    for _ in range(8):
        for name in clock:
            if name in units and units[name] != "clock tree":
                continue
            votes = collections.Counter()
            for pin, net in instances[name][2]:
                for load in loads.get(net, ()):
                    if load in units and units[load] != "clock tree":
                        votes[units[load]] += 1
            units[name] = votes.most_common(1)[0][0] if votes else "clock tree"
    missing = [inst for inst in cells if inst not in instances and group_of(inst, cells[inst]) != "physical"]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")
    return units


def group_of(inst, cell):
    if cell.startswith(MACROS):
        return "macros"
    if cell.startswith(BLOCKS):
        return "blocks"
    if cell.startswith("ICG") or inst.startswith(CLOCK_NAMES):
        return "clock network"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "combinational"


def unit_of(level, inst):
    for name, prefix in UNITS[level]:
        if inst.startswith(prefix):
            return name
    if inst.startswith("spare_"):
        return "spare cells"
    if inst.startswith(CLOCK_NAMES):
        return "clock tree"
    if "." not in inst:
        return "level's own cells (repair buffers, ties, scan)"
    return "other"


def mw(value_w):
    return f"{value_w * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits, for power.macro_mw")
    parser.add_argument("--leakage", action="append", default=[], help="CORNER=TSV of flow/power/leakage.tcl")
    parser.add_argument("--netlist", type=Path, help="the run's final netlist, to give each cell a unit by its cone")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, for the cells' output pins")
    parser.add_argument("--block-leakage", action="append", default=[],
                        help="BLOCK=FOLDER holding the block's leakage_CORNER.tsv, added for each copy")
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    try:
        figures = {name: entry["value"] for name, entry in report["checks"]["power"]["figures"].items()}
        workload = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"][0]
    except (KeyError, IndexError):
        fail(f"{args.run}/report.json has no power figures")
    limits = tomllib.loads(args.limits.read_text())
    fixed_mw = limits.get("power", {}).get("macro_mw", {})
    rows = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")

    print(f"Power breakdown of {report['name']} ({report['top']}), sign-off run {args.run}")
    print(f"Workload: {workload}")
    print()

    # Groups of the power check
    groups = collections.Counter()
    fixed = 0.0
    blocks = []
    for inst, cell, internal, switching, leakage, total in rows:
        group = group_of(inst, cell)
        groups[group] += total
        if group == "macros" and cell in fixed_mw:
            fixed += fixed_mw[cell] * 1e-3
        if group == "blocks":
            blocks.append(inst)
    block_w = 0.0
    if blocks:
        # A hardened block counts with its own run's power, which the macro figure holds
        block_w = figures["macro_power_mw"] * 1e-3 - groups["macros"] - fixed
    rebuilt = {
        "clock_power_mw": groups["clock network"],
        "sequential_power_mw": groups["registers"],
        "combinational_power_mw": groups["combinational"] + groups["physical"],
        "macro_power_mw": groups["macros"] + fixed + block_w,
        "internal_power_mw": sum(row[2] for row in rows),
        "switching_power_mw": sum(row[3] for row in rows),
        "leakage_power_mw": sum(row[4] for row in rows),
    }
    print("Groups (mW)                              rebuilt    figure")
    for name, value in rebuilt.items():
        figure = figures[name]
        if name == "macro_power_mw" and blocks:
            check = "(blocks taken as the rest of the figure)"
        elif abs(value * 1e3 - figure) > max(0.002 * figure, 0.001):
            fail(f"{name}: rebuilt {value * 1e3:.3f} mW, the run says {figure:.3f} mW")
        else:
            check = "match"
        print(f"  {name:36s} {mw(value)} {figure:9.3f}  {check}")
    print(f"  {'pad_power_mw':36s} {mw(0.0)} {figures['pad_power_mw']:9.3f}")
    print(f"  {'power_mw':36s} {'':9s} {figures['power_mw']:9.3f}")
    print(f"  of the macro figure: SRAMs by Liberty {groups['macros'] * 1e3:.3f}, fixed SRAM power of the limits "
          f"{fixed * 1e3:.3f}" + (f", {len(blocks)} hardened blocks {block_w * 1e3:.3f}" if blocks else ""))
    print()

    # Leakage by threshold class
    corners = {}
    for entry in args.leakage:
        corner, _, path = entry.partition("=")
        corners[corner] = read_leakage(Path(path))
    block_corners = {}
    for entry in args.block_leakage:
        block, _, folder = entry.partition("=")
        for corner in corners:
            block_corners[(block, corner)] = read_leakage(Path(folder) / f"leakage_{corner}.tsv")
    if corners:
        print("Leakage by threshold class (mW)" + "".join(f"{corner:>12s}" for corner in corners))
        classes = collections.defaultdict(dict)
        for corner, table in corners.items():
            sums = collections.Counter()
            for inst, (cell, leakage) in table.items():
                match = VT.search(cell)
                if match:
                    sums[VT_NAME[match.group(1)]] += leakage
                elif cell.startswith(MACROS):
                    sums["SRAM macros (one Liberty view)"] += leakage
                elif cell.startswith(BLOCKS):
                    block_table = block_corners.get((cell, corner))
                    if block_table is None:
                        fail(f"no leakage of the block {cell} at {corner}")
                    sums[f"{cell} copies (own run)"] += sum(value for _, value in block_table.values())
                else:
                    fail(f"leakage: no threshold class for {cell}")
            for name, value in sums.items():
                classes[name][corner] = value
        for name in sorted(classes):
            print(f"  {name:38s}" + "".join(f"{classes[name].get(corner, 0.0) * 1e3:12.4f}" for corner in corners))
        totals = {corner: sum(classes[name].get(corner, 0.0) for name in classes) for corner in corners}
        print(f"  {'total':38s}" + "".join(f"{totals[corner] * 1e3:12.4f}" for corner in corners))
        if "TT" in corners:
            own = sum(row[4] for row in rows)
            mine = sum(value for _, value in corners["TT"].values())
            if abs(own - mine) > 0.002 * own:
                fail(f"leakage at TT: {mine * 1e3:.4f} mW here, {own * 1e3:.4f} mW in the sign-off run")
            print(f"  at TT, cells and SRAMs: {mine * 1e3:.4f} mW, the sign-off run's {own * 1e3:.4f} mW: match")
        print()

    # Units: a cell without a unit in its name takes the unit of its cone (see cone_units)
    cone = {}
    if args.netlist:
        outputs = read_directions(args.liberty)
        cone = cone_units(args.level, read_netlist(args.netlist, outputs), rows)
    units = collections.defaultdict(collections.Counter)
    unplaced = 0.0
    for inst, cell, internal, switching, leakage, total in rows:
        unit = unit_of(args.level, inst)
        if unit in ("level's own cells (repair buffers, ties, scan)", "clock tree", "other") and inst in cone:
            unit = cone[inst]
        if unit == "level's own cells (repair buffers, ties, scan)" and total > 0:
            unplaced += total
        units[unit][group_of(inst, cell)] += total
    if args.netlist:
        print("Combinational cells take the unit of the nearest register or SRAM that they feed, clock buffers and "
              "gates that of most of their loads.")
    order = ["clock network", "registers", "combinational", "macros"]
    total_w = figures["power_mw"] * 1e-3
    print("Units (mW)                                   clock  registers  combin.     SRAMs     total   share")
    for name, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        value = sum(parts.values())
        if value == 0.0 and not parts.get("blocks"):
            continue
        print(f"  {name:38s}" + "".join(mw(parts[group]) for group in order) + f" {mw(value)} {value / total_w:6.1%}")
    if fixed:
        print(f"  {'fixed SRAM power of the limits':38s}{'':36s} {mw(fixed)} {fixed / total_w:6.1%}")
    if blocks:
        print(f"  {'tiles, each at its own run':38s}{'':36s} {mw(block_w)} {block_w / total_w:6.1%}")
    print()

    # SRAM clock pins and their enables
    print("SRAM clock pins: Liberty power and the share of cycles with the enable high")
    print("  instance                                         cell                  mW   enable  power while disabled")
    savings = 0.0
    for inst, cell, internal, switching, leakage, total in sorted(rows):
        if not cell.startswith(MACROS):
            continue
        kind = "fakeregfile" if cell.startswith("fakeregfile") else "fakeram"
        pins = ENABLES[kind]
        duties = []
        for clock_pin, enable in pins:
            key = f"{inst}.{enable}"
            if key not in activity:
                fail(f"no activity for {key}")
            duties.append(activity[key][1])
        # The clock pins share the macro's internal power equally (each has the same energy in its Liberty)
        idle = sum(internal / len(pins) * (1.0 - duty) for duty in duties)
        savings += idle
        print(f"  {inst:48s} {cell:18s} {mw(total)}  " + "/".join(f"{duty:.3f}" for duty in duties) + f"  {mw(idle)}")
    print(f"  clock-pin power in cycles with the enable low, all SRAMs: {savings * 1e3:.3f} mW")
    print()

    # Register groups
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, cell, internal, switching, leakage, total in rows:
        if group_of(inst, cell) != "registers":
            continue
        name = re.sub(r"\[\d+\]", "[]", inst.split("$")[0])
        toggles = activity.get(f"{inst}.QN", activity.get(f"{inst}.Q", (None, None)))[0]
        if toggles is None:
            fail(f"no output activity for the register {inst}")
        entry = registers[name]
        entry[0] += 1
        entry[1] += total
        entry[2] += toggles / CLOCK_HZ
    count = sum(entry[0] for entry in registers.values())
    print(f"Registers: {count} flip-flops, {groups['registers'] * 1e3:.3f} mW; the 20 groups with the most power")
    print("  group                                                  bits        mW  output toggles per cycle")
    for name, (bits, power, toggles) in sorted(registers.items(), key=lambda item: -item[1][1])[:20]:
        print(f"  {name:52s} {bits:6d} {mw(power)}  {toggles / bits:.3f}")
    quiet = [(name, entry) for name, entry in registers.items() if entry[2] / entry[0] < 0.05]
    quiet_bits = sum(entry[0] for _, entry in quiet)
    quiet_power = sum(entry[1] for _, entry in quiet)
    print(f"  groups whose outputs toggle in under 5% of cycles: {len(quiet)} groups, {quiet_bits} bits, "
          f"{quiet_power * 1e3:.3f} mW")
    print()

    # The five largest consumers that the design can change
    consumers = []
    for name, parts in units.items():
        for group, value in parts.items():
            if group in ("blocks", "physical"):
                continue
            consumers.append((value, name, group))
    consumers.sort(reverse=True)
    print("Largest consumers that the design can change (unit, group), fixed SRAM power and tiles left out")
    for rank, (value, name, group) in enumerate(consumers[:5], start=1):
        print(f"  {rank}. {name}: {group}, {value * 1e3:.3f} mW ({value / total_w:.1%} of the level)")
    print("power_breakdown: done")


if __name__ == "__main__":
    main()
