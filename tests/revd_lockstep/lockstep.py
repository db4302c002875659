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


def bit_names_of(netnames):
    names = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def collect(flat, stage_rules):
    top = flat["modules"]["gb_cluster"]
    netnames = top["netnames"]
    bit_names = bit_names_of(netnames)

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
        registers.append((name, stage, len(cell["connections"]["Q"])))
    if unnamed:
        sys.exit(f"lockstep: {unnamed} registers without a driver name")
    strict = sorted({re.sub(r"\[\d+\]", "[*]", LANE_SCOPE.match(name).group(2))
                     for name, stage, _ in registers if LANE_SCOPE.match(name) and stage is None})
    print("lockstep: lane registers compared in every cycle: " + " ".join(strict))

    memories = []
    for name, memory in top["memories"].items():
        kind = "sram" if name.endswith("u_macro.mem") else "array"
        memories.append((name, kind, memory["start_offset"], memory["size"], memory["width"]))

    ports = [(name, port["direction"], len(port["bits"])) for name, port in top["ports"].items()]
    tiles = sorted({match.group(1) for match in (LANE_SCOPE.match(name) for name, _, _ in registers) if match})
    return registers, memories, ports, tiles


def gate_names(flat):
    """Clock gates of a flattened design and the bit of each one's gated clock."""
    netnames = flat["modules"]["gb_cluster"]["netnames"]
    gates = {}
    for name, net in netnames.items():
        match = re.match(r"^(.*)\.u_icg\.GCLK$", name)
        if match:
            gates[match.group(1)] = net["bits"][0]
    return gates


def gate_rules(design, reference, stages):
    """The cycles in which the specification needs each of the design's clock gates open, as an expression on the
    reference copy. The gate's rule follows from what it clocks, never from its own enable."""
    top = design["modules"]["gb_cluster"]
    netnames = top["netnames"]
    clock = top["ports"]["clk"]["bits"][0]
    clocked = {}
    for cell_name, cell in top["cells"].items():
        pin = cell["connections"].get("CLK")
        if not pin:
            continue
        if cell["type"] == "$memwr_v2":
            address = sum(1 << index for index, bit in enumerate(cell["connections"]["ADDR"]) if bit == "1")
            if any(bit not in ("0", "1") for bit in cell["connections"]["ADDR"]):
                address = None
            item = ("write", cell["parameters"]["MEMID"].lstrip("\\"), address)
        elif cell_name.startswith("$driver$"):
            item = ("register", sv_name(cell_name[len("$driver$"):], netnames), None)
        else:
            item = ("cell", cell_name, None)
        clocked.setdefault(pin[0], []).append(item)

    reference_gates = set(gate_names(reference))
    rules = []
    for gate, gated in sorted(gate_names(design).items()):
        if netnames.get(f"{gate}.clk", {}).get("bits") != [clock]:
            sys.exit(f"lockstep: clock gate {gate} is not on clk")
        items = clocked.get(gated, [])
        if not items:
            sys.exit(f"lockstep: clock gate {gate} clocks nothing")
        kinds = {kind for kind, _, _ in items}
        names = [name for _, name, _ in items]
        rule = None

        # SRAM gates: the macro's enable of the port that the gate clocks
        macro = {re.sub(r"\.u_macro\..*$", "", name) for name in names if ".u_macro." in name}
        if len(macro) == 1 and all(".u_macro." in name for name in names):
            scope = macro.pop()
            reads = "register" in kinds
            writes = "write" in kinds
            # The register file has a clock and an enable for each port, the SRAMs one for both
            if f"{scope}.u_macro.ren_in" in netnames:
                if reads == writes:
                    sys.exit(f"lockstep: clock gate {gate} clocks both ports of {scope}")
                pin = "ren_in" if reads else "wen_in"
            else:
                pin = "ce_in"
            rule = ("sram", f"u_revb.{scope}.u_macro.{pin} === 1'b1", f"{scope}.u_macro.{pin}")

        # Combining-buffer entries: the entry's write, whether the entries are a memory or packed registers
        buffer = {re.match(r"^(u_tile\d)\.u_buffer\.(sums|mask)(?:\[(\d+)\])?$", name) for name in names}
        if rule is None and kinds <= {"write", "register"} and None not in buffer:
            tile = {match.group(1) for match in buffer}
            entry = {address if kind == "write" else (int(match.group(3)) if match.group(3) else None)
                     for (kind, _, address), match in zip(items, [re.match(r"^(u_tile\d)\.u_buffer\.(sums|mask)(?:\[(\d+)\])?$", name) for name in names])}
            if len(tile) != 1 or len(entry) != 1 or None in entry:
                sys.exit(f"lockstep: clock gate {gate} writes more than one buffer entry")
            tile, entry = tile.pop(), entry.pop()
            rule = ("entry", f"(u_revb.{tile}.u_buffer.write_i[{entry}] | u_revb.{tile}.u_buffer.write_j[{entry}]) === 1'b1",
                    f"{tile}.u_buffer.write_i[{entry}] | write_j[{entry}]")

        # Lane stages: the lane runs and the beat that enters the stage is valid. A gate that clocks registers of
        # several stages, or registers outside a stage, must run with the lane.
        lanes = {LANE_SCOPE.match(name) for name in names}
        if rule is None and kinds == {"register"} and None not in lanes:
            tile = {match.group(1) for match in lanes}
            if len(tile) != 1:
                sys.exit(f"lockstep: clock gate {gate} clocks registers of several tiles")
            tile = tile.pop()
            found = set()
            for name in names:
                if name not in stages:
                    sys.exit(f"lockstep: register {name} behind clock gate {gate} is not in the reference")
                found.add(stages[name][1] if stages[name] else None)
            run = f"u_revb.{tile}.u_lane.u_input_section.run === 1'b1"
            if len(found) == 1 and None not in found:
                stage = found.pop()
                valid = "in_valid" if stage == 0 else f"stage_valid[{stage - 1}]"
                rule = (f"stage {stage}", f"{run} && u_revb.{tile}.u_lane.{valid} === 1'b1",
                        f"{tile}.u_lane run and {valid}")
            else:
                rule = ("lane run", run, f"{tile}.u_lane run")

        # Any other gate must open no more often than the same gate of the reference
        if rule is None and gate in reference_gates:
            rule = ("reference", f"(u_revb.{gate}.enable | u_revb.{gate}.test_enable) === 1'b1", f"{gate} of revision B")
        if rule is None:
            sys.exit(f"lockstep: no rule for clock gate {gate}, which clocks " + " ".join(sorted(set(names))[:6]))
        rules.append((gate,) + rule)
    return rules


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_tile\d\.", "u_tile*.", name))


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_checker(args):
    flat = json.loads(Path(args.flat).read_text())
    registers, memories, ports, tiles = collect(flat, read_stage_table(args.stages))
    ports_of_tile = tile_ports(args.tile_source)
    srams = [memory for memory in memories if memory[1] == "sram"]
    arrays = [memory for memory in memories if memory[1] == "array"]
    staged = sum(1 for _, stage, _ in registers if stage is not None)
    if len(srams) != args.srams:
        sys.exit(f"lockstep: {len(srams)} SRAMs found, {args.srams} expected")
    if len(tiles) != args.tiles:
        sys.exit(f"lockstep: {len(tiles)} tiles found, {args.tiles} expected")
    gates = []
    if args.gates:
        design = json.loads(Path(args.gates).read_text())
        gates = gate_rules(design, flat, {name: stage for name, stage, _ in registers})
        kinds = {}
        for _, kind, _, _ in gates:
            kinds[re.sub(r"^stage \d+$", "stage", kind)] = kinds.get(re.sub(r"^stage \d+$", "stage", kind), 0) + 1
        print(f"lockstep: {len(gates)} clock gates of the design judged: " +
              ", ".join(f"{count} by {kind}" for kind, count in sorted(kinds.items())))

    widest = max([width for _, _, width in registers] + [width for *_, width in memories] +
                 [width for _, _, width in ports])

    groups = {}

    def group(name):
        return groups.setdefault(group_of(name), len(groups))

    lines = []
    emit = lines.append

    def group_lines():
        text = ["  // counts by register group", f"  longint refined [{len(groups)}];", f"  longint allowed [{len(groups)}];",
                f"  longint differed [{len(groups)}];", f"  string group_name [{len(groups)}];", "  initial begin"]
        text += [f"    group_name[{number}] = \"{name}\";" for name, number in groups.items()]
        return text + ["  end", ""]

    def compare(revd, revb, kind, label, width, name, allow=None):
        """One comparison: equal, or a refinement bit by bit, or a difference that a rule allows."""
        number = group(name)
        values = f"$sformatf(\"%h\", {revd}), $sformatf(\"%h\", {revb})"
        emit(f"      if ({revd} !== {revb}) begin")
        emit(f"        if (refines({width}'({revd}), {width}'({revb}), {width})) refined[{number}]++;")
        if allow:
            emit(f"        else if ({allow}) allowed[{number}]++;")
        emit(f"        else begin differed[{number}]++; fail(\"{kind}\", {label}, {values}); end")
        emit("      end")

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
    emit("  function automatic void violation(string text);")
    emit("    failures++;")
    emit(f"    if (failures <= {MAX_MESSAGES})")
    emit("      $display(\"[%0t] lockstep: cycle %0d: rule broken: %s\", $realtime, cycles, text);")
    emit("  endfunction")
    emit("")
    emit("  // Revision D refines revision B where every bit that is 0 or 1 in revision B has the same value in revision D.")
    emit("  // A bit that is X or Z in revision B is undefined there, so revision D may hold anything in it.")
    emit(f"  function automatic bit refines(input logic [{widest - 1}:0] revd, input logic [{widest - 1}:0] revb, input int width);")
    emit("    for (int index = 0; index < width; index++)")
    emit("      if (!$isunknown(revb[index]) && revd[index] !== revb[index]) return 1'b0;")
    emit("    return 1'b1;")
    emit("  endfunction")
    emit("")
    emit("  // Compare nothing until both resets have acted")
    emit("  always @(posedge clk) if (!rst_n) core_reset_seen <= 1'b1;")
    emit("  always @(posedge ring_clk) if (!ring_rst_n) ring_reset_seen <= 1'b1;")
    emit("  always @(posedge clk) if (core_reset_seen && ring_reset_seen) armed <= 1'b1;")
    emit("")

    # The buffer's addend registers are the stage after the lane's last. They load the lane's output whenever the
    # lane runs, and the buffer reads them only in the cycle after a taken beat.
    emit("  // Combining buffer: whether the addend holds a valid beat, and whether the last cycle added")
    emit(f"  bit addend_valid [{len(tiles)}];")
    emit(f"  bit no_add [{len(tiles)}];")
    emit("  initial for (int tile = 0; tile < $size(addend_valid); tile++) begin")
    emit("    addend_valid[tile] = 1'b1;")
    emit("    no_add[tile] = 1'b0;")
    emit("  end")
    emit("")

    declarations = len(lines)
    emit("  // ports, every register and the register arrays, before each edge of either clock")
    emit("  task automatic compare_all();")
    emit("    begin")
    for name, direction, width in ports:
        if direction == "output":
            compare(name, f"revb_{name}", "port", f"\"gb_cluster.{name}\"", width, f"gb_cluster.{name}")
    for tile in tiles:
        for name, direction in ports_of_tile:
            if direction == "output":
                width = len(flat["modules"]["gb_cluster"]["netnames"][f"{tile}.{name}"]["bits"])
                compare(f"{DUT}{tile}.{name}", f"u_revb.{tile}.{name}", "port", f"\"{tile}.{name}\"", width,
                        f"{tile}.{name}")
    for name, stage, width in registers:
        tile_index = None
        match = re.match(r"^u_tile(\d)\.u_buffer\.(addend_i|addend_j|addend_mask|field_in_range)(\[\d+\])?$", name)
        allow = None
        if match:
            tile_index = tiles.index(f"u_tile{match.group(1)}")
            if match.group(2) == "field_in_range":
                allow = f"no_add[{tile_index}] && refines('1, {width}'({DUT}{name}), {width})"
            else:
                allow = f"!addend_valid[{tile_index}]"
        elif stage is not None:
            tile, number = stage
            allow = f"{DUT}{tile}.u_lane.stage_valid[{number}] === 1'b0"
        kind = "SRAM output" if re.search(r"u_macro\.(rd_out|rdata_out)", name) else "register"
        compare(f"{DUT}{name}", f"u_revb.{name}", kind, f"\"{name}\"", width, name, allow)
    for name, _, start, size, width in arrays:
        emit(f"      for (int index = {start}; index < {start + size}; index++) begin")
        compare(f"{DUT}{name}[index]", f"u_revb.{name}[index]", "register", f"$sformatf(\"{name}[%0d]\", index)", width,
                f"{name}[*]")
        emit("      end")
    emit("    end")
    emit("  endtask")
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
    for number, (name, _, start, size, width) in enumerate(srams):
        scope = name[: -len(".mem")]
        words = group(f"{name}[*]")
        revd, revb = f"{DUT}{name}[index]", f"u_revb.{name}[index]"
        compare_word = (f"if ({revd} !== {revb}) begin if (refines({width}'({revd}), {width}'({revb}), {width})) "
                        f"refined[{words}]++; else begin differed[{words}]++; fail(\"SRAM word\", "
                        f"$sformatf(\"{name}[%0d]\", index), $sformatf(\"%h\", {revd}), $sformatf(\"%h\", {revb})); end end")
        emit(f"    // {name}")
        emit(f"    if (all_words) for (int index = {start}; index < {start + size}; index++) {compare_word}")
        emit("    for (int side = 0; side < 2; side++) begin")
        emit(f"      automatic int index = side == 0 ? written_revd[{number}] : written_revb[{number}];")
        emit(f"      if (index >= 0) {compare_word}")
        emit("    end")
        for side, path in (("revd", DUT), ("revb", "u_revb.")):
            if "u_bank" in name:
                emit(f"    written_{side}[{number}] = {path}{scope}.wen_in === 1'b1 ? int'({path}{scope}.waddr_in) : -1;")
            else:
                emit(f"    written_{side}[{number}] = {path}{scope}.ce_in === 1'b1 && {path}{scope}.we_in === 1'b1 ? "
                     f"int'({path}{scope}.addr_in) : -1;")
    emit(f"    if (all_words) sram_words += {sum(size for _, _, _, size, _ in srams)};")
    emit("  endfunction")
    emit("")

    if gates:
        emit("  // Clock gates: cycles open in revision D, and cycles in which the specification needs them open,")
        emit("  // from revision B. An X enable counts as open.")
        emit(f"  longint gate_open [{len(gates)}];")
        emit(f"  longint gate_needed [{len(gates)}];")
        emit(f"  string gate_name [{len(gates)}];")
        emit(f"  string gate_rule [{len(gates)}];")
        emit("  initial begin")
        for number, (gate, kind, _, text) in enumerate(gates):
            emit(f"    gate_name[{number}] = \"{gate}\"; gate_rule[{number}] = \"{kind}: {text}\";")
        emit("  end")
        emit("")
        emit("  task automatic count_gates();")
        for number, (gate, kind, needed, _) in enumerate(gates):
            emit(f"    if ({DUT}{gate}.enable !== 1'b0 || {DUT}{gate}.test_enable !== 1'b0) gate_open[{number}]++;")
            emit(f"    if ({needed}) gate_needed[{number}]++;")
        emit("  endtask")
        emit("")

    emit("  // Buffer rules: the addend holds a valid beat after a cycle in which the lane ran with its output valid, and")
    emit("  // holds its value while the lane stops. The field registers load the adders' terms of the last cycle.")
    emit("  task automatic track_buffers();")
    for number, tile in enumerate(tiles):
        buffer = f"u_revb.{tile}.u_buffer"
        emit(f"    if (armed && ({buffer}.write_i !== '0 || {buffer}.write_j !== '0 || {buffer}.fresh_j !== '0) && !addend_valid[{number}])")
        emit(f"      violation(\"{tile}.u_buffer reads its addend after an invalid beat\");")
        emit(f"    no_add[{number}] = {buffer}.read_i === '0 && {buffer}.read_j === '0 && {buffer}.write_i === '0 && "
             f"{buffer}.write_j === '0;")
        emit(f"    if ({buffer}.lane_run !== 1'b0) addend_valid[{number}] = {buffer}.update_valid !== 1'b0;")
    emit("  endtask")
    emit("")

    emit("  always @(posedge clk) begin")
    emit("    if (armed) begin")
    emit("      cycles++;")
    emit("      compare_all();")
    emit("      compare_srams(cycles % 4096 == 0);")
    if gates:
        emit("      count_gates();")
    emit("    end")
    emit("    track_buffers();")
    emit("  end")
    emit("")
    emit("  always @(posedge ring_clk) if (armed) compare_all();")
    emit("")

    lines[declarations:declarations] = group_lines()
    emit("  final begin")
    emit("    automatic longint total_refined = 0;")
    emit("    automatic longint total_allowed = 0;")
    emit("    automatic longint gates_over = 0;")
    emit("    automatic longint gates_under = 0;")
    emit("    compare_srams(1'b1);")
    emit("    for (int number = 0; number < $size(group_name); number++) begin")
    emit("      total_refined += refined[number];")
    emit("      total_allowed += allowed[number];")
    emit("      if (refined[number] || allowed[number] || differed[number])")
    emit("        $display(\"lockstep: group %s: %0d refinements, %0d allowed differences, %0d differences\", group_name[number], ")
    emit("                 refined[number], allowed[number], differed[number]);")
    emit("    end")
    if gates:
        emit("    for (int number = 0; number < $size(gate_name); number++) begin")
        emit("      $display(\"lockstep: gate %s open in %0d cycles, needed in %0d (%s)\", gate_name[number], gate_open[number],")
        emit("               gate_needed[number], gate_rule[number]);")
        emit("      if (gate_open[number] > gate_needed[number]) begin")
        emit("        gates_over++;")
        emit("        failures++;")
        emit("        $display(\"lockstep: gate %s open in %0d cycles more than needed\", gate_name[number], gate_open[number] - gate_needed[number]);")
        emit("      end")
        emit("      if (gate_open[number] < gate_needed[number]) gates_under++;")
        emit("    end")
        emit(f"    $display(\"lockstep: {len(gates)} clock gates counted, %0d open more often than needed, %0d less often\", gates_over, gates_under);")
    emit(f"    $display(\"lockstep: %0d clk cycles, {len(ports)} cluster ports, {len(ports_of_tile)} ports of each of "
         f"{len(tiles)} tiles, {len(registers)} registers ({staged} in lane stages), {len(arrays)} register arrays and "
         f"{len(srams)} SRAMs compared\", cycles);")
    emit("    $display(\"lockstep: %0d refinements where revision B is undefined, %0d allowed differences, %0d SRAM words compared in full sweeps\",")
    emit("             total_refined, total_allowed, sram_words);")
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
          f"{len(srams)} SRAMs, {len(ports)} cluster ports, {len(ports_of_tile)} ports on each of {len(tiles)} tiles, "
          f"{len(groups)} groups, {len(gates)} clock gates")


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
    differences = [line for line in lines if "lockstep: cycle" in line and (" differs: " in line or "rule broken" in line)]
    gates = [line for line in lines if line.startswith("lockstep: gate ") and line.endswith("more than needed")]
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

    if args.expect == "gate-fail":
        if gates and not differences and bench_pass and status == 0 and last.startswith("lockstep: FAIL"):
            print(f"lockstep: {name}: failed on its clock gates alone, as it must: " + "; ".join(
                line.split("lockstep: ", 1)[1] for line in gates))
            return
        sys.exit(f"lockstep: {name}: must fail on a clock gate alone, but shows {len(gates)} gate failures, "
                 f"{len(differences)} differences, exit {status}, BENCH PASS {'seen' if bench_pass else 'missing'}, "
                 f"last line '{last}'")

    faults = []
    if status != 0:
        faults.append(f"exit {status}")
    if not bench_pass:
        faults.append("no BENCH PASS")
    if differences:
        faults.append(f"{len(differences)} differences printed, first: {differences[0].split('lockstep: ', 1)[1]}")
    if gates:
        faults.append(f"{len(gates)} clock gates open more often than needed, first: {gates[0].split('lockstep: ', 1)[1]}")
    if last != "lockstep: PASS":
        faults.append(f"last line '{last}'")
    if args.reference:
        reference = [line for line in Path(args.reference).read_text(errors="replace").splitlines() if line.startswith("FIGURE ")]
        if reference != figures:
            faults.append(f"figures {figures} against the reference's {reference}")
    if faults:
        sys.exit(f"lockstep: {name}: FAILED: " + "; ".join(faults))
    summary = [line for line in lines if line.startswith("lockstep: ") and "clk cycles" in line]
    counted = [line for line in lines if line.startswith("lockstep: ") and "refinements where" in line]
    shown = ", ".join(line.split(" ", 1)[1] for line in figures) or "no figures printed by this test"
    same = " as the reference's" if args.reference and figures else ""
    detail = counted[0].split(": ", 1)[1].rsplit(",", 1)[0] if counted else "no counts printed"
    print(f"lockstep: {name}: passed, {summary[0].split(': ', 1)[1].split(',')[0] if summary else '?'}, {detail}, "
          f"{shown}{same}")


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
    checker.add_argument("--gates", help="flattened design whose clock gates are counted against the reference")
    checker.add_argument("--srams", type=int, default=33)
    checker.add_argument("--tiles", type=int, default=4)
    checker.add_argument("out")
    verdict = commands.add_parser("judge", help="judge a run by its log and exit status")
    verdict.add_argument("log")
    verdict.add_argument("--expect", choices=["pass", "fail", "gate-fail", "reference"], required=True)
    verdict.add_argument("--reference", help="log of the reference alone, whose figures must be the same")
    args = parser.parse_args()
    {"shadow": write_shadow, "checker": write_checker, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
