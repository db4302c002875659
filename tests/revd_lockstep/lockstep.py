#!/usr/bin/env python3
# Lock-step check of revision D against revision B

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "revb_"
SOURCE_GLOBS = ["rtl/gb_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv", "macros/*.sv"]
REGISTER_CELLS = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$sdffe", "$dffsr"}
LANE_SCOPE = re.compile(r"^(u_tile\d)\.u_lane\.(.*)$")
STAGE_CLOCKS = {"stage_clk": 1, "carry_clk": 14}
MAX_MESSAGES = 40
# The checker is bound into gb_cluster and reaches the design by an upward reference to its module
DUT = "gb_cluster."


def source_files(root):
    files = []
    for pattern in SOURCE_GLOBS:
        files += sorted(Path(root).glob(pattern))
    if not files:
        sys.exit(f"lockstep: no sources below {root}")
    return files


def write_shadow(args):
    """Copy the reference sources with every module and package renamed."""
    files = source_files(args.reference)
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = []
    for path in files:
        relative = path.relative_to(args.reference)
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: PREFIX + match.group(1), path.read_text()))
        listing.append(str(target.resolve()))
    (out / "files.f").write_text("\n".join(listing) + "\n")
    print(f"lockstep: {len(files)} files of {args.reference} copied to {out} with {len(names)} names renamed")


def read_stage_table(path):
    """Stage of each lane register that is not in the pair math; S is an element index that names the stage."""
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            sys.exit(f"lockstep: {path}:{number}: expected a stage and register names")
        stage = fields[0]
        for name in fields[1:]:
            regex = re.escape(name).replace(r"\[S\]", r"\[(\d+)\]").replace(r"\[\*\]", r"\[\d+\]")
            rules.append((re.compile("^" + regex + "$"), stage, f"{path}:{number}"))
    return rules


def sv_name(name, netnames):
    """Turn a bit slice that counts from the net's lowest bit into the declared index."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return name
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    net = netnames.get(base)
    if net is None:
        sys.exit(f"lockstep: no net {base} for the slice {name}")
    offset = net.get("offset", 0)
    if net.get("upto"):
        sys.exit(f"lockstep: ascending range of {base} is not handled")
    if high == low:
        return f"{base}[{high + offset}]"
    return f"{base}[{high + offset}:{low + offset}]"


def clock_stage(cell, bit_names, scope):
    for name, index in bit_names.get(cell["connections"]["CLK"][0], []):
        leaf = name.rsplit(".", 1)[-1]
        if name.startswith(scope + ".u_pair_math.") and leaf in STAGE_CLOCKS:
            return index + STAGE_CLOCKS[leaf]
    return None


def tile_ports(source):
    text = Path(source).read_text()
    header = re.search(r"module\s+gb_tile\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"lockstep: no gb_tile header in {source}")
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", header.group(1))
    if not ports:
        sys.exit(f"lockstep: no ports in the gb_tile header of {source}")
    return [(name, direction) for direction, name in ports]


def collect(flat, stage_rules):
    top = flat["modules"]["gb_cluster"]
    netnames = top["netnames"]
    bit_names = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))

    registers = []
    unnamed = 0
    for cell_name, cell in top["cells"].items():
        if cell["type"] not in REGISTER_CELLS:
            continue
        if not cell_name.startswith("$driver$"):
            unnamed += 1
            continue
        name = sv_name(cell_name[len("$driver$"):], netnames)
        stage = None
        lane = LANE_SCOPE.match(name)
        if lane:
            tile, local = lane.groups()
            if local.startswith("u_pair_math.") and not local.endswith(".run"):
                stage = clock_stage(cell, bit_names, f"{tile}.u_lane")
                if stage is None:
                    sys.exit(f"lockstep: no stage clock for {name}")
            else:
                for regex, value, where in stage_rules:
                    match = regex.match(local)
                    if match:
                        stage = int(match.group(1)) if value == "S" else int(value)
                        break
            if stage is not None:
                stage = (tile, stage)
        registers.append((name, stage))
    if unnamed:
        sys.exit(f"lockstep: {unnamed} registers without a driver name")
    strict = sorted({re.sub(r"\[\d+\]", "[*]", LANE_SCOPE.match(name).group(2))
                     for name, stage in registers if LANE_SCOPE.match(name) and stage is None})
    print("lockstep: lane registers compared in every cycle: " + " ".join(strict))

    memories = []
    for name, memory in top["memories"].items():
        kind = "sram" if name.endswith("u_macro.mem") else "array"
        memories.append((name, kind, memory["start_offset"], memory["size"]))

    ports = [(name, port["direction"], len(port["bits"])) for name, port in top["ports"].items()]
    tiles = sorted({match.group(1) for match in (LANE_SCOPE.match(name) for name, _ in registers) if match})
    return registers, memories, ports, tiles


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_checker(args):
    flat = json.loads(Path(args.flat).read_text())
    registers, memories, ports, tiles = collect(flat, read_stage_table(args.stages))
    ports_of_tile = tile_ports(args.tile_source)
    srams = [memory for memory in memories if memory[1] == "sram"]
    arrays = [memory for memory in memories if memory[1] == "array"]
    staged = sum(1 for _, stage in registers if stage is not None)
    if len(srams) != args.srams:
        sys.exit(f"lockstep: {len(srams)} SRAMs found, {args.srams} expected")
    if len(tiles) != args.tiles:
        sys.exit(f"lockstep: {len(tiles)} tiles found, {args.tiles} expected")

    lines = []
    emit = lines.append
    emit("// Lock-step checker, written by tests/revd_lockstep/lockstep.py")
    emit("")
    emit("module revd_lockstep (")
    emit(",\n".join(f"  input logic {vector(width)}{name}" for name, _, width in ports))
    emit(");")
    emit("")
    emit("  // reference copy on the same inputs")
    for name, direction, width in ports:
        if direction == "output":
            emit(f"  logic {vector(width)}revb_{name};")
    emit(f"  {PREFIX}gb_cluster u_revb (")
    emit(",\n".join(f"    .{name} ({'revb_' + name if direction == 'output' else name})" for name, direction, _ in ports))
    emit("  );")
    emit("")
    emit("  longint cycles = 0;")
    emit("  longint failures = 0;")
    emit("  longint held_stages = 0;")
    emit("  longint held_outputs = 0;")
    emit("  longint sram_words = 0;")
    emit("  bit armed = 1'b0;")
    emit("  bit core_reset_seen = 1'b0;")
    emit("  bit ring_reset_seen = 1'b0;")
    emit("")
    emit("  function automatic void fail(string kind, string name, string revd, string revb);")
    emit("    failures++;")
    emit(f"    if (failures <= {MAX_MESSAGES})")
    emit("      $display(\"[%0t] lockstep: cycle %0d: %s %s differs: revision D %s, revision B %s\", $realtime, cycles, kind, name, revd, revb);")
    emit("  endfunction")
    emit("")
    emit("  // Compare nothing until both resets have acted")
    emit("  always @(posedge clk) if (!rst_n) core_reset_seen <= 1'b1;")
    emit("  always @(posedge ring_clk) if (!ring_rst_n) ring_reset_seen <= 1'b1;")
    emit("  always @(posedge clk) if (core_reset_seen && ring_reset_seen) armed <= 1'b1;")
    emit("")

    emit("  // ports, every register and the register arrays, before each edge of either clock")
    emit("  always @(posedge clk or posedge ring_clk) begin")
    emit("    if (armed) begin")
    emit("      if (clk) cycles++;")
    for name, direction, width in ports:
        if direction == "output":
            emit(f"      if ({name} !== revb_{name}) fail(\"port\", \"gb_cluster.{name}\", $sformatf(\"%h\", {name}), $sformatf(\"%h\", revb_{name}));")
    for tile in tiles:
        for name, direction in ports_of_tile:
            if direction == "output":
                emit(f"      if ({DUT}{tile}.{name} !== u_revb.{tile}.{name}) fail(\"port\", \"{tile}.{name}\", "
                     f"$sformatf(\"%h\", {DUT}{tile}.{name}), $sformatf(\"%h\", u_revb.{tile}.{name}));")
    for name, stage in registers:
        values = f"$sformatf(\"%h\", {DUT}{name}), $sformatf(\"%h\", u_revb.{name})"
        if name.endswith("u_macro.rd_out") or name.endswith("u_macro.rdata_out"):
            emit(f"      if ({DUT}{name} !== u_revb.{name}) begin")
            emit(f"        if (u_revb.{name} === 'x) held_outputs++;")
            emit(f"        else fail(\"SRAM output\", \"{name}\", {values});")
            emit("      end")
        elif stage is not None:
            tile, number = stage
            emit(f"      if ({DUT}{name} !== u_revb.{name}) begin")
            emit(f"        if ({DUT}{tile}.u_lane.stage_valid[{number}] === 1'b0) held_stages++;")
            emit(f"        else fail(\"register\", \"{name}\", {values});")
            emit("      end")
        else:
            emit(f"      if ({DUT}{name} !== u_revb.{name}) fail(\"register\", \"{name}\", {values});")
    for name, _, start, size in arrays:
        emit(f"      for (int index = {start}; index < {start + size}; index++)")
        emit(f"        if ({DUT}{name}[index] !== u_revb.{name}[index]) fail(\"register\", $sformatf(\"{name}[%0d]\", index), "
             f"$sformatf(\"%h\", {DUT}{name}[index]), $sformatf(\"%h\", u_revb.{name}[index]));")
    emit("    end")
    emit("  end")
    emit("")

    emit("  // SRAM contents: the words that either revision wrote at an edge are compared after it, and all words")
    emit("  // every 4096 cycles and at the end")
    emit(f"  int written_revd [{len(srams)}];")
    emit(f"  int written_revb [{len(srams)}];")
    emit("  initial for (int macro = 0; macro < $size(written_revd); macro++) begin")
    emit("    written_revd[macro] = -1;")
    emit("    written_revb[macro] = -1;")
    emit("  end")
    emit("")
    emit("  function automatic void compare_srams(bit all_words);")
    for number, (name, _, start, size) in enumerate(srams):
        scope = name[: -len(".mem")]
        compare = (f"if ({DUT}{name}[index] !== u_revb.{name}[index]) fail(\"SRAM word\", $sformatf(\"{name}[%0d]\", index), "
                   f"$sformatf(\"%h\", {DUT}{name}[index]), $sformatf(\"%h\", u_revb.{name}[index]));")
        emit(f"    // {name}")
        emit(f"    if (all_words) for (int index = {start}; index < {start + size}; index++) {compare}")
        emit("    for (int side = 0; side < 2; side++) begin")
        emit(f"      automatic int index = side == 0 ? written_revd[{number}] : written_revb[{number}];")
        emit(f"      if (index >= 0) {compare}")
        emit("    end")
        for side, path in (("revd", DUT), ("revb", "u_revb.")):
            if "u_bank" in name:
                emit(f"    written_{side}[{number}] = {path}{scope}.wen_in === 1'b1 ? int'({path}{scope}.waddr_in) : -1;")
            else:
                emit(f"    written_{side}[{number}] = {path}{scope}.ce_in === 1'b1 && {path}{scope}.we_in === 1'b1 ? "
                     f"int'({path}{scope}.addr_in) : -1;")
    emit(f"    if (all_words) sram_words += {sum(size for _, _, _, size in srams)};")
    emit("  endfunction")
    emit("")
    emit("  always @(posedge clk) if (armed) compare_srams(cycles % 4096 == 0);")
    emit("")
    emit("  final begin")
    emit("    compare_srams(1'b1);")
    emit(f"    $display(\"lockstep: %0d clk cycles, {len(ports)} cluster ports, {len(ports_of_tile)} ports of each of "
         f"{len(tiles)} tiles, {len(registers)} registers ({staged} in lane stages), {len(arrays)} register arrays and "
         f"{len(srams)} SRAMs compared\", cycles);")
    emit("    $display(\"lockstep: %0d stage register differences in stages without a valid beat, \", held_stages,")
    emit("             \"%0d SRAM outputs held where revision B's are undefined, %0d SRAM words compared in full sweeps\", held_outputs, sram_words);")
    emit("    if (cycles == 0) $display(\"lockstep: no cycle compared\");")
    emit("    if (failures == 0 && cycles > 0) $display(\"lockstep: PASS\");")
    emit("    else $display(\"lockstep: FAIL, %0d differences\", failures);")
    emit("  end")
    emit("")
    emit("endmodule")
    emit("")
    emit("bind gb_cluster revd_lockstep u_lockstep (.*);")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"lockstep: checker {args.out}: {len(registers)} registers ({staged} in lane stages), {len(arrays)} arrays, "
          f"{len(srams)} SRAMs, {len(ports)} cluster ports, {len(ports_of_tile)} ports on each of {len(tiles)} tiles")


def judge(args):
    """Pass or fail one run from its log and exit status."""
    log = Path(args.log)
    status_file = log.with_suffix(".status")
    if not log.exists() or not status_file.exists():
        sys.exit(f"lockstep: {log.stem}: no log or exit status, the run did not happen")
    status = int(status_file.read_text().strip() or "-1")
    lines = log.read_text(errors="replace").splitlines()
    last = lines[-1] if lines else ""
    bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    differences = [line for line in lines if "lockstep: cycle" in line and " differs: " in line]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    name = log.stem

    if args.expect == "reference":
        if status == 0 and last == "BENCH PASS":
            print(f"lockstep: {name}: the reference alone passed ({len(figures)} figures)")
            return
        sys.exit(f"lockstep: {name}: the reference alone failed (exit {status}, last line '{last}')")

    if args.expect == "fail":
        if differences and last != "lockstep: PASS":
            print(f"lockstep: {name}: failed as it must: {differences[0].split('lockstep: ', 1)[1]}")
            return
        sys.exit(f"lockstep: {name}: no difference found, and this copy must show one (exit {status}, last line '{last}')")

    faults = []
    if status != 0:
        faults.append(f"exit {status}")
    if not bench_pass:
        faults.append("no BENCH PASS")
    if differences:
        faults.append(f"{len(differences)} differences printed, first: {differences[0].split('lockstep: ', 1)[1]}")
    if last != "lockstep: PASS":
        faults.append(f"last line '{last}'")
    if args.reference:
        reference = [line for line in Path(args.reference).read_text(errors="replace").splitlines() if line.startswith("FIGURE ")]
        if reference != figures:
            faults.append(f"figures {figures} against the reference's {reference}")
    if faults:
        sys.exit(f"lockstep: {name}: FAILED: " + "; ".join(faults))
    summary = [line for line in lines if line.startswith("lockstep: ") and "clk cycles" in line]
    shown = ", ".join(line.split(" ", 1)[1] for line in figures) or "no figures printed by this test"
    same = " as the reference's" if args.reference and figures else ""
    print(f"lockstep: {name}: passed, {summary[0].split(': ', 1)[1].split(',')[0] if summary else '?'}, {shown}{same}")


def main():
    parser = argparse.ArgumentParser(description="Lock-step check of revision D against revision B")
    commands = parser.add_subparsers(dest="command", required=True)
    shadow = commands.add_parser("shadow", help="copy the reference sources with renamed modules")
    shadow.add_argument("reference")
    shadow.add_argument("out")
    checker = commands.add_parser("checker", help="write the checker from the reference's registers")
    checker.add_argument("--flat", required=True)
    checker.add_argument("--tile-source", required=True)
    checker.add_argument("--stages", required=True)
    checker.add_argument("--srams", type=int, default=33)
    checker.add_argument("--tiles", type=int, default=4)
    checker.add_argument("out")
    verdict = commands.add_parser("judge", help="judge a run by its log and exit status")
    verdict.add_argument("log")
    verdict.add_argument("--expect", choices=["pass", "fail", "reference"], required=True)
    verdict.add_argument("--reference", help="log of the reference alone, whose figures must be the same")
    args = parser.parse_args()
    {"shadow": write_shadow, "checker": write_checker, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
