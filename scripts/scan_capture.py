# Scan capture testbench from final netlists

import argparse
import re
import sys
from pathlib import Path

from scan_shift import CELL_SUFFIX, SCAN_FLOP, clean, parse_netlist, read_levels, write_cell_copies

LOADABLE = re.compile(r"^DFFHQN")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
SPARE = re.compile(r"^spare_")
PREFIX = "reference_"
CHUNK = 32


def fail(message):
    raise SystemExit(f"capture: {message}")


class Flop:
    def __init__(self, chain, position, parity, path):
        self.chain = chain
        self.position = position
        self.parity = parity
        self.path = path
        self.reference = None
        self.spare = False
        self.accepted = False


def sv_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def sv_path(root, path):
    return ".".join([root] + [sv_name(part) for part in path])


def chain_flops(level, chains, blocks):
    # Flatten the chains, block segments included, into flops by chain and position
    cells = {name: cell for cell, name, _ in level.module.instances}
    flops = []
    for chain, (_, _, stages) in enumerate(chains):
        for stage in stages:
            _, position, parity = level.positions[stage]
            if "/" not in stage:
                flops.append(Flop(chain, position, parity, (stage,)))
                continue
            instance, pin = stage.split("/")
            block_level, block_chains = blocks[cells[instance]]
            _, block_parity, block_stages = block_chains[int(pin[len("scan_in["):-1])]
            for inner in block_stages:
                if "/" in inner:
                    fail(f"{inner} is a block inside block {instance}; one level of blocks is supported")
                _, inner_position, inner_parity = block_level.positions[inner]
                # The top's trace records a block's parity at its output; the flop's parity counts from its input
                entry = parity ^ block_parity
                flops.append(Flop(chain, position + inner_position, entry ^ inner_parity, (instance, inner)))
    flops.sort(key=lambda flop: (flop.chain, flop.position))
    for chain, (length, _, _) in enumerate(chains):
        positions = [flop.position for flop in flops if flop.chain == chain]
        if positions != list(range(length)):
            fail(f"chain {chain} expands to {len(positions)} flops at unexpected positions, traced {length}")
    return flops


def instances(modules, top, prefix=()):
    # Every leaf instance below top, by path
    found = {}
    for cell, name, pins in modules[top].instances:
        if cell in modules:
            found.update(instances(modules, cell, prefix + (name,)))
        else:
            found[prefix + (name,)] = (cell, pins)
    return found


def tie_low_nets(modules, top, prefix=()):
    nets = set()
    for cell, name, pins in modules[top].instances:
        if cell in modules:
            nets |= tie_low_nets(modules, cell, prefix + (name,))
        elif TIE_LOW.match(cell):
            nets |= {prefix + (clean(expression),) for expression in pins.values()}
    return nets


def read_renames(text):
    # REGISTERS:LADDER: spare flop to register, register to the name that synthesis kept
    registers_path, ladder_path = text.split(":", 1)
    kept = {}
    for line in Path(ladder_path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            kept[fields[0]] = fields[2]
    renames = {}
    for line in Path(registers_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in kept:
            fail(f"{registers_path}: '{line}' names no register that synthesis kept")
        renames[words[1]] = kept[words[0]]
    if not renames:
        fail(f"{registers_path} lists no register")
    return renames


def read_model(path):
    text = Path(path).read_text()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    arrays = re.findall(r"\blogic\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\]", text)
    outputs = re.findall(r"\boutput\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", text)
    if len(arrays) != 1 or not outputs:
        fail(f"{path}: expected one memory array and registered outputs")
    width, array, last = arrays[0]
    return name, {"array": array, "width": int(width) + 1, "depth": int(last) + 1,
                  "outputs": [(port, int(high or 0) + 1) for high, port in outputs]}


def pair(flops, final, reference, final_modules, top, renames, ties):
    # Give every chain flop its reference flop, or mark it a spare
    loadable = {path for path, (cell, _) in reference.items() if LOADABLE.match(cell)}
    blocks = {name: cell for cell, name, _ in final_modules[top].instances if cell in final_modules}
    taken = {}
    for flop in flops:
        name = flop.path[-1]
        module = blocks[flop.path[0]] if len(flop.path) > 1 else top
        cell, pins = final[flop.path]
        if name in renames.get(module, {}):
            target = flop.path[:-1] + (renames[module][name],)
        elif SPARE.match(name):
            data = flop.path[:-1] + (clean(pins.get("D", "")),)
            if data not in ties:
                fail(f"spare flop {'/'.join(flop.path)} has D on {pins.get('D')}, which no tie-low cell drives")
            flop.spare = True
            continue
        else:
            target = flop.path
        if target not in loadable:
            fail(f"{'/'.join(flop.path)} ({cell}) has no flop {'/'.join(target)} in the reference")
        if target in taken:
            fail(f"{'/'.join(target)} pairs with both {'/'.join(taken[target])} and {'/'.join(flop.path)}")
        taken[target] = flop.path
        flop.reference = target
    missing = sorted(loadable - set(taken))
    for path in missing[:5]:
        print(f"capture: reference flop {'/'.join(path)} is on no chain")
    if missing:
        fail(f"{len(missing)} of {len(loadable)} reference flops pair with no chain flop")

    # Flops off the chains pair by name and are compared where they stand
    final_off = {path for path, (cell, _) in final.items() if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)}
    reference_off = {path for path, (cell, _) in reference.items() if SEQUENTIAL.match(cell) and path not in loadable}
    if final_off != reference_off:
        odd = sorted(final_off ^ reference_off)
        fail(f"flops off the chains differ between the netlists: {', '.join('/'.join(path) for path in odd[:5])}")
    return sorted(final_off)


def reference_copy(text, names, cells):
    # Rename the reference's modules. Its flops become behavioural ones of the kit cell's function (QN takes the
    # inverse of D at the rising edge of CLK) whose state the testbench sets; the simulator runs many times slower
    # when the testbench forces the kit cells' internal nets.
    for name in names:
        text = re.sub(r"\bmodule\s+%s\b" % re.escape(name), f"module {PREFIX}{name}", text)
        text = re.sub(r"^(\s*)%s(\s+)" % re.escape(name), r"\g<1>%s%s\g<2>" % (PREFIX, name), text, flags=re.M)
    text = re.sub(r"^(\s*)(DFFHQN\w+)(\s+)", r"\g<1>%sflop_\g<2>\g<3>" % PREFIX, text, flags=re.M)
    flops = []
    for cell in sorted(cells):
        flops += [
            f"module {PREFIX}flop_{cell} (output QN, input D, input CLK);",
            "  logic state;",
            "  assign QN = ~state;",
            "  always @(posedge CLK) state <= D;",
            "endmodule",
            "",
        ]
    return "\n".join(flops) + "\n" + text


def random_value(width):
    chunks = (width + CHUNK - 1) // CHUNK
    value = "{" + ", ".join(["$urandom"] * chunks) + "}" if chunks > 1 else "$urandom"
    return f"{width}'({value})"


def port_decls(module, prefix, kinds):
    lines = []
    for port in module.ports:
        width = module.width.get(port, 1)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if module.direction.get(port) == "input" else "wire"
        if kinds(port):
            lines.append(f"  {kind} {vector}{prefix}{port};")
    return lines


def write_testbench(args, module, reference_module, flops, chains, off_chain, gates, macros, path):
    clocks = args.clock
    holds = dict(hold.split("=", 1) for hold in args.hold)
    own = set(clocks) | {"scan_en", "scan_in"}
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) == "output"]
    random_inputs = [port for port in inputs if port not in own and port not in holds]
    for port in module.ports:
        if reference_module.direction.get(port) != module.direction.get(port) or \
                reference_module.width.get(port, 1) != module.width.get(port, 1):
            fail(f"port {port} differs between the final netlist and the reference")

    count = len(chains)
    offsets, start = [], 0
    for length, _, _ in chains:
        offsets.append(start)
        start += length
    lengths = ", ".join(str(length) for length, _, _ in chains)
    ends = ", ".join(str(int(parity)) for _, parity, _ in chains)
    lines = ["`timescale 1ns/1ps", "", "module capture_tb;", ""]
    lines += port_decls(module, "", lambda port: True)
    lines += port_decls(module, PREFIX, lambda port: port in clocks or port == "scan_en" or
                        module.direction.get(port) == "output")
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int SHIFTS = {max(length for length, _, _ in chains)};",
        f"  localparam int PATTERNS = {args.patterns};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam int OFFSET [CHAINS] = '{{{', '.join(str(offset) for offset in offsets)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{ends}}};",
        "",
    ]
    connections = ", ".join(f".{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut ({connections});")
    reference_connections = []
    for port in reference_module.ports:
        if port in clocks or port == "scan_en" or module.direction.get(port) == "output":
            reference_connections.append(f".{port}({PREFIX}{port})")
        elif port == "scan_in":
            reference_connections.append(f".{port}('0)")
        else:
            reference_connections.append(f".{port}({port})")
    lines.append(f"  {PREFIX}{module.name} reference ({', '.join(reference_connections)});")
    lines += [
        "",
        "  bit next_bits [FLOPS];",
        "  bit load_bits [FLOPS];",
        "  logic expected [FLOPS];",
        "  bit parity [FLOPS];",
        "  bit accepted [FLOPS];",
        "  string names [FLOPS];",
        "  int wrong = 0, unknown = 0, accepted_unknown = 0, reference_unknown = 0, compared = 0;",
        "  int outputs_wrong = 0, off_chain_wrong = 0, macro_wrong = 0, gates_wrong = 0, printed = 0;",
        "  int gates_open = 0, changed = 0;",
        "  int pattern_wrong, pattern_unknown, pattern_changed;",
        "",
    ]

    # Reference load, release and sample
    lines.append("  task automatic set_reference();")
    lines += [f"    {sv_path('reference', flop.reference)}.state = load_bits[{index}];"
              for index, flop in enumerate(flops) if flop.reference]
    lines += ["  endtask", "", "  task automatic sample_reference();"]
    for index, flop in enumerate(flops):
        source = f"~{sv_path('reference', flop.reference)}.QN" if flop.reference else "1'b0"
        lines.append(f"    expected[{index}] = {source};")
    lines += ["  endtask", ""]

    # Macro contents and outputs, the same in both netlists
    lines.append("  task automatic load_macros();")
    lines.append("    logic [1023:0] word;")
    for macro_path, model in macros:
        dut_path, reference_path = sv_path("dut", macro_path), sv_path("reference", macro_path)
        lines += [
            f"    for (int address = 0; address < {model['depth']}; address++) begin",
            f"      word = {random_value(model['width'])};",
            f"      {dut_path}.{model['array']}[address] = word;",
            f"      {reference_path}.{model['array']}[address] = word;",
            "    end",
        ]
        for port, width in model["outputs"]:
            lines += [f"    word = {random_value(width)};",
                      f"    {dut_path}.{port} = word;",
                      f"    {reference_path}.{port} = word;"]
    lines += ["  endtask", "", "  task automatic compare_macros(int pattern);"]
    for macro_path, model in macros:
        dut_path, reference_path = sv_path("dut", macro_path), sv_path("reference", macro_path)
        label = "/".join(macro_path)
        lines += [
            f"    for (int address = 0; address < {model['depth']}; address++)",
            f"      if ({dut_path}.{model['array']}[address] !== {reference_path}.{model['array']}[address]) begin",
            f"        if (macro_wrong < 8) $display(\"capture: pattern %0d macro {label} word %0d differs\", pattern, address);",
            "        macro_wrong++;",
            "      end",
        ]
        for port, _ in model["outputs"]:
            lines += [
                f"    if ({dut_path}.{port} !== {reference_path}.{port}) begin",
                f"      if (macro_wrong < 8) $display(\"capture: pattern %0d macro {label} {port}: %h, expected %h\", pattern,",
                f"                                    {dut_path}.{port}, {reference_path}.{port});",
                "      macro_wrong++;",
                "    end",
            ]
    lines += ["  endtask", "", "  task automatic compare_off_chain(int pattern);"]
    for flop_path in off_chain:
        lines += [
            f"    if ({sv_path('dut', flop_path)}.QN !== {sv_path('reference', flop_path)}.QN) begin",
            f"      $display(\"capture: pattern %0d off-chain flop {'/'.join(flop_path)}: QN %b, expected %b\", pattern,",
            f"               {sv_path('dut', flop_path)}.QN, {sv_path('reference', flop_path)}.QN);",
            "      off_chain_wrong++;",
            "    end",
        ]
    lines += ["  endtask", "", "  task automatic compare_gates(int pattern);"]
    for gate in gates:
        dut_pin, reference_pin = f"{sv_path('dut', gate)}.ENA", f"{sv_path('reference', gate)}.ENA"
        lines += [
            f"    if ({reference_pin} === 1'b1) gates_open++;",
            f"    if ({dut_pin} !== {reference_pin}) begin",
            f"      $display(\"capture: pattern %0d clock gate {'/'.join(gate)}: ENA %b, expected %b\", pattern,",
            f"               {dut_pin}, {reference_pin});",
            "      gates_wrong++;",
            "    end",
        ]
    lines += ["  endtask", "", "  task automatic compare_outputs(int pattern);"]
    for port in outputs:
        if port == "scan_out":
            continue
        lines += [
            f"    if ({port} !== {PREFIX}{port}) begin",
            f"      $display(\"capture: pattern %0d output {port}: %h, expected %h\", pattern, {port}, {PREFIX}{port});",
            "      outputs_wrong++;",
            "    end",
        ]
    lines += ["  endtask", "", "  task automatic draw_inputs();"]
    lines += [f"    {port} = {random_value(module.width.get(port, 1))};" for port in random_inputs]
    lines += ["  endtask", ""]

    # Clocks
    shift_clocks = " ".join(f"{clock} = level;" for clock in clocks)
    reference_clocks = " ".join(f"{PREFIX}{clock} = level;" for clock in clocks)
    lines += [
        "  task automatic pulse(bit netlist, bit reference_side);",
        "    for (int step = 0; step < 2; step++) begin",
        "      automatic bit level = (step == 0);",
        "      #5;",
        f"      if (netlist) begin {shift_clocks} end",
        f"      if (reference_side) begin {reference_clocks} end",
        "    end",
        "  endtask",
        "",
    ]

    # Unload of the last capture and load of the next pattern, one shift at a time
    lines += [
        "  task automatic shift(int pattern, bit unload, bit load);",
        "    for (int step = 0; step < SHIFTS; step++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int position = LENGTH[chain] - 1 - step;",
        "        automatic int index = OFFSET[chain] + position;",
        "        if (unload && position >= 0) begin",
        "          automatic logic observed = scan_out[chain] ^ parity[index] ^ INVERTED[chain];",
        "          compared++;",
        "          if ($isunknown(observed) || $isunknown(expected[index])) begin",
        "            if (accepted[index]) accepted_unknown++;",
        "            else begin",
        "              pattern_unknown++;",
        "              if (printed++ < 12)",
        "                $display(\"capture: pattern %0d chain %0d position %0d %s: unknown (unloaded %b, reference %b)\",",
        "                         pattern, chain, position, names[index], observed, expected[index]);",
        "            end",
        "          end else if (observed !== expected[index]) begin",
        "            pattern_wrong++;",
        "            if (printed++ < 12)",
        "              $display(\"capture: pattern %0d chain %0d position %0d %s: got %b, expected %b\",",
        "                       pattern, chain, position, names[index], observed, expected[index]);",
        "          end",
        "        end",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int position = SHIFTS - 1 - step;",
        "        automatic int index = OFFSET[chain] + position;",
        "        scan_in[chain] = (load && position < LENGTH[chain]) ? next_bits[index] ^ parity[index] : 1'b0;",
        "      end",
        "      pulse(1, 0);",
        "      if ((step + 1) % 2000 == 0)",
        "        $display(\"capture: shift %0d of %0d, %s\", step + 1, SHIFTS,",
        "                 !unload ? $sformatf(\"load of pattern %0d\", pattern + 1) :",
        "                 !load ? $sformatf(\"unload of pattern %0d\", pattern) :",
        "                 $sformatf(\"unload of pattern %0d, load of pattern %0d\", pattern, pattern + 1));",
        "    end",
        "  endtask",
        "",
    ]

    # Sequence
    hold_lines = [f"    {port} = {value};" for port, value in holds.items()]
    lines += [
        "  initial begin",
        "    automatic int seed = 1;",
        "    automatic int table_file = $fopen(\"flops.txt\", \"r\");",
        "    automatic int table_parity, table_accepted;",
        "    automatic string table_name;",
        "    if (table_file == 0) $fatal(1, \"capture: no flops.txt\");",
        "    for (int index = 0; index < FLOPS; index++) begin",
        "      if ($fscanf(table_file, \"%d %d %s\", table_parity, table_accepted, table_name) != 3)",
        "        $fatal(1, \"capture: flops.txt ends at line %0d\", index + 1);",
        "      parity[index] = table_parity;",
        "      accepted[index] = table_accepted;",
        "      names[index] = table_name;",
        "    end",
        "    $fclose(table_file);",
        "    void'($value$plusargs(\"seed=%d\", seed));",
        "    void'($urandom(seed));",
        f"    {' '.join(f'{clock} = 0; {PREFIX}{clock} = 0;' for clock in clocks)}",
        "    scan_en = 1;",
        f"    {PREFIX}scan_en = 1;",
        "    scan_in = '0;",
    ] + hold_lines + [
        "    draw_inputs();",
        "    $display(\"capture: %0d patterns, %0d chains, %0d flops on them, %0d shifts a pattern, seed %0d\",",
        "             PATTERNS, CHAINS, FLOPS, SHIFTS, seed);",
        "    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin",
        "      pattern_wrong = 0;",
        "      pattern_unknown = 0;",
        "      if (pattern < PATTERNS)",
        "        foreach (next_bits[index]) next_bits[index] = $urandom_range(1);",
        "      shift(pattern, pattern > 0, pattern < PATTERNS);",
        "      if (pattern > 0) begin",
        "        $display(\"capture: pattern %0d unloaded: %0d flops compared, %0d bits wrong, %0d unknown\",",
        "                 pattern, FLOPS, pattern_wrong, pattern_unknown);",
        "        wrong += pattern_wrong;",
        "        unknown += pattern_unknown;",
        "      end",
        "      if (pattern == PATTERNS) break;",
        "",
        "      // Clock the reference so that its flops off the chains settle as in shift, then set its state",
        "      load_bits = next_bits;",
        "      scan_en = 0;",
        "      draw_inputs();",
        f"      {PREFIX}scan_en = 1;",
        "      repeat (3) pulse(0, 1);",
        f"      {PREFIX}scan_en = 0;",
        "      set_reference();",
        "      load_macros();",
        "      #1 compare_outputs(pattern + 1);",
        "      compare_gates(pattern + 1);",
        "",
        "      // Capture in both netlists with one edge of every clock",
        "      pulse(1, 1);",
        "      #1 sample_reference();",
        "      pattern_changed = 0;",
        "      foreach (expected[index]) begin",
        "        if ($isunknown(expected[index]) && !accepted[index]) reference_unknown++;",
        "        if (expected[index] !== load_bits[index]) pattern_changed++;",
        "      end",
        "      changed += pattern_changed;",
        "      compare_off_chain(pattern + 1);",
        "      compare_macros(pattern + 1);",
        "      scan_en = 1;",
        "      $display(\"capture: pattern %0d captured, %0d flops changed, %0d clock gates open so far\",",
        "               pattern + 1, pattern_changed, gates_open);",
        "    end",
        "",
        "    $display(\"capture: %0d patterns, %0d flops a pattern, %0d bits compared, %0d wrong, %0d unknown, %0d accepted unknown\",",
        "             PATTERNS, FLOPS, compared, wrong, unknown, accepted_unknown);",
        "    $display(\"capture: %0d reference unknowns, %0d outputs wrong, %0d off-chain flops wrong, %0d macro words or outputs wrong\",",
        "             reference_unknown, outputs_wrong, off_chain_wrong, macro_wrong);",
        f"    $display(\"capture: %0d clock gate enables wrong, %0d of %0d clock gate captures open, %0d flops changed by capture\",",
        f"             gates_wrong, gates_open, PATTERNS * {len(gates)}, changed);",
        "    if (compared == PATTERNS * FLOPS && wrong == 0 && unknown == 0 && reference_unknown == 0 && changed > 0 &&",
        "        outputs_wrong == 0 && off_chain_wrong == 0 && macro_wrong == 0 && gates_wrong == 0)",
        "      $display(\"capture: PASS\");",
        "    else begin",
        "      $error(\"capture: the netlist does not capture as the reference\");",
        "      $display(\"capture: FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Capture testbench: shift in, one capture clock, shift out, "
                                                 "each flop against the synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--reference", action="append", required=True, help="synthesized netlist, top or block")
    parser.add_argument("--registers", action="append", default=[],
                        help="MODULE=REGISTERS:LADDER: spare flops that hold registers of that module")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through shift and capture")
    parser.add_argument("--accept-unknown", action="append", default=[], help="flop whose unknown capture is expected")
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--cells", required=True, help="folder of the RVT cell models")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace the final netlists' chains
    final_modules, blocks, level, chains, netlists = read_levels(args.block, args.netlist, args.top, "capture")
    flops = chain_flops(level, chains, blocks)
    for chain, (length, parity, _) in enumerate(chains):
        print(f"capture: chain {chain}: {length} flops, {'inverted' if parity else 'not inverted'}")

    # Read the reference and pair its flops
    reference_modules = {}
    for netlist in args.reference:
        print(f"capture: reading reference {netlist}")
        parse_netlist(netlist, reference_modules)
    if args.top not in reference_modules:
        fail(f"no module {args.top} in the reference")
    renames = {}
    for entry in args.registers:
        module, files = entry.split("=", 1)
        renames[module] = read_renames(files)
    final = instances(final_modules, args.top)
    reference = instances(reference_modules, args.top)
    off_chain = pair(flops, final, reference, final_modules, args.top, renames, tie_low_nets(final_modules, args.top))
    accept = set(args.accept_unknown)
    for flop in flops:
        flop.accepted = "/".join(flop.path) in accept
    unmatched = accept - {"/".join(flop.path) for flop in flops if flop.accepted}
    if unmatched:
        fail(f"accepted unknowns name no chain flop: {', '.join(sorted(unmatched))}")
    gates = sorted(path for path, (cell, _) in final.items() if CLOCK_GATE.match(cell))
    if gates != sorted(path for path, (cell, _) in reference.items() if CLOCK_GATE.match(cell)):
        fail("the clock gates differ between the netlist and the reference")
    renamed = sum(1 for flop in flops if flop.reference and flop.reference != flop.path)
    print(f"capture: {len(flops)} chain flops: {sum(1 for flop in flops if flop.reference)} paired with the reference "
          f"({renamed} by the register list), {sum(1 for flop in flops if flop.spare)} spares with D tied low")
    print(f"capture: {len(off_chain)} flops off the chains, compared in place: "
          f"{' '.join('/'.join(path) for path in off_chain) or 'none'}")
    print(f"capture: {len(gates)} clock gates, paired by name")

    # Pair the macros and describe their models
    models = dict(read_model(model) for model in args.model)
    final_macros = {path: cell for path, (cell, _) in final.items() if cell in models}
    reference_macros = {path: cell for path, (cell, _) in reference.items() if cell in models}
    if final_macros != reference_macros:
        fail("the macros differ between the netlist and the reference")
    unmodelled = sorted({cell for cell, _ in final.values() if not CELL_SUFFIX.search(cell) and cell not in models})
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled)}")
    macros = [(path, models[cell]) for path, cell in sorted(final_macros.items())]
    print(f"capture: {len(macros)} macros loaded in both netlists")

    # Write the reference copy, the flop table, the testbench and the file list
    reference_file = out / "reference.v"
    text = "\n".join(Path(netlist).read_text() for netlist in args.reference)
    loadable = {reference[flop.reference][0] for flop in flops if flop.reference}
    reference_file.write_text(reference_copy(text, sorted(reference_modules), loadable))
    rows = [f"{int(flop.parity)} {int(flop.accepted)} {'/'.join(flop.path)}" for flop in flops]
    (out / "flops.txt").write_text("\n".join(rows) + "\n")
    write_testbench(args, level.module, reference_modules[args.top], flops, chains, off_chain, gates, macros,
                    out / "capture_tb.sv")
    cells = set()
    for module in list(final_modules.values()) + list(reference_modules.values()):
        cells.update(cell for cell, _, _ in module.instances if CELL_SUFFIX.search(cell))
    write_cell_copies(args.cells, cells, out / "cell_copies.v")
    cell_dir = Path(args.cells)
    files = [f"-v {path}" for path in sorted(cell_dir.glob("asap7sc7p5t_*.v"))]
    files += [f"-v {cell_dir / 'empty.v'}", f"-v {out.resolve() / 'cell_copies.v'}"]
    files += [f"-v {Path(model).resolve()}" for model in args.model]
    files += [str(Path(netlist).resolve()) for netlist in netlists]
    files += [str(reference_file.resolve()), str((out / "capture_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"capture: testbench in {out / 'capture_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
