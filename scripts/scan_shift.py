# Scan shift testbench from a placed netlist

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\.\s*(\\\S+|[\w$]+)\s*\(\s*([^()]*?)\s*\)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")

MARKER = "11100101"
FIRST = MARKER + "01101001" * 14


def second_pattern(length):
    state = 0x5A
    bits = []
    for _ in range(length):
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
        bits.append(str(state & 1))
    return "".join(bits)


SECOND = MARKER[::-1] + second_pattern(len(FIRST) - len(MARKER))


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.width = {}
        self.direction = {}
        self.instances = []
        self.aliases = []


def split_expression(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


def parse_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(clean(match.group(1)))
        module.ports = [clean(port) for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                body = statement[len(keyword):]
                bounds = RANGE.search(body)
                width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1
                for name in RANGE.sub("", body).split(","):
                    name = clean(name)
                    if name:
                        module.width[name] = width
                        if keyword != "wire":
                            module.direction[name] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len(keyword):].split("=", 1)
                module.aliases.append((clean(left), clean(right)))
                continue
            head, _, rest = statement.partition("(")
            words = head.split()
            if len(words) < 2:
                continue
            cell, name = words[0], clean(" ".join(words[1:]))
            pins = {clean(pin): expr for pin, expr in CONNECTION.findall("(" + rest)}
            module.instances.append((cell, name, pins))
        modules[module.name] = module


def bits_of(module, name):
    width = module.width.get(name, 1)
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def pin_bits(pin, expression, width, parent):
    parts = split_expression(expression)
    if len(parts) == 1 and width > 1:
        parts = bits_of(parent, parts[0])[::-1]
    if len(parts) != width:
        raise SystemExit(f"scan: pin {pin} has {len(parts)} bits, expected {width}")
    return {f"{pin}[{width - 1 - index}]" if width > 1 else pin: part for index, part in enumerate(parts)}


class Level:
    def __init__(self, modules, top, sub_chains):
        self.module = modules[top]
        self.loads = {}
        self.sub_chains = sub_chains
        self.scan_flops = 0
        self.positions = {}
        for cell, name, pins in self.module.instances:
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    for bit, net in pin_bits(pin, expression, child.width.get(pin, 1), self.module).items():
                        self.loads.setdefault(net, []).append((cell, name, bit, pins))
                continue
            if SCAN_FLOP.match(cell):
                self.scan_flops += 1
            for pin, expression in pins.items():
                for net in split_expression(expression):
                    self.loads.setdefault(net, []).append((cell, name, pin, pins))
        for left, right in self.module.aliases:
            self.loads.setdefault(right, []).append(("assign", left, "A", {"Y": left}))

    def endpoints(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, None, inverted))
        for cell, name, pin, pins in self.loads.get(net, []):
            if cell == "assign":
                found += self.endpoints(pins["Y"], inverted, seen)
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, clean(pins["QN"]), inverted))
            elif cell in self.sub_chains and pin.startswith("scan_in["):
                index = int(pin[8:-1])
                length, parity = self.sub_chains[cell][index]
                output = None
                for candidate_pin, expression in pins.items():
                    if candidate_pin == "scan_out":
                        width = len(self.sub_chains[cell])
                        output = pin_bits("scan_out", expression, width, self.module)[f"scan_out[{index}]"]
                found.append(("block", f"{name}/{pin}", output, inverted ^ parity, length))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                found += self.endpoints(clean(pins["Y"]), inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length = 0
        parity = False
        stages = []
        visited = set()
        while True:
            found = self.endpoints(net, parity, set())
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise SystemExit(f"scan: chain {chain} after {length} flops at net {net} reaches {names}")
            item = found[0]
            kind, name, output, parity = item[:4]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise SystemExit(f"scan: chain {chain} ends at {name}")
                return length, parity, stages
            if name in visited or output is None:
                raise SystemExit(f"scan: chain {chain} loops or has no output at {name}")
            visited.add(name)
            # A block's parity here is the one at its output, a flop's the one at its SI
            self.positions[name] = (chain, length, parity)
            if kind == "flop":
                length += 1
                parity = not parity
            else:
                length += item[4]
            stages.append(name)
            net = output


def trace_level(modules, top, sub_chains):
    level = Level(modules, top, sub_chains)
    count = level.module.width.get("scan_in", 0)
    if count == 0 or level.module.width.get("scan_out", 0) != count:
        raise SystemExit(f"scan: {top} has no matching scan_in and scan_out")
    chains = [level.trace(chain) for chain in range(count)]

    # Fail on a scan flop or a block chain that no chain passes through
    flops = sum(1 for _, _, stages in chains for stage in stages if "/" not in stage)
    if flops != level.scan_flops:
        raise SystemExit(f"scan: the chains of {top} pass {flops} of its {level.scan_flops} scan flops")
    blocks = [(name, len(sub_chains[cell])) for cell, name, _ in level.module.instances if cell in sub_chains]
    segments = sum(1 for _, _, stages in chains for stage in stages if "/" in stage)
    if segments != sum(count for _, count in blocks):
        raise SystemExit(f"scan: the chains of {top} pass {segments} of its blocks' {sum(c for _, c in blocks)} chains")
    return level, chains


def read_levels(blocks, netlist, top, label="scan"):
    # Trace the blocks' chains first, then the top's through them
    modules, traced, sub_chains, netlists = {}, {}, {}, []
    for block in blocks:
        name, block_netlist = block.split("=", 1)
        print(f"{label}: reading {block_netlist}")
        block_modules = {}
        parse_netlist(block_netlist, block_modules)
        traced[name] = trace_level(block_modules, name, {})
        sub_chains[name] = [(length, parity) for length, parity, _ in traced[name][1]]
        print(f"{label}: {name} has {traced[name][0].scan_flops} scan flops")
        modules.update(block_modules)
        netlists.append(block_netlist)
    print(f"{label}: reading {netlist}")
    top_modules = {}
    parse_netlist(netlist, top_modules)
    modules.update({name: module for name, module in top_modules.items() if name not in sub_chains})
    level, chains = trace_level(modules, top, sub_chains)
    netlists.append(netlist)
    print(f"{label}: {top} has {level.scan_flops} scan flops of its own")
    return modules, traced, level, chains, netlists


def write_testbench(module, chains, clocks, path):
    count = len(chains)
    longest = max(length for length, _, _ in chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for port in module.ports:
        width = module.width.get(port, 1)
        kind = "logic" if module.direction.get(port) == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{port};")
    lengths = ", ".join(str(length) for length, _, _ in chains)
    parities = ", ".join(str(int(parity)) for _, parity, _ in chains)
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int PATTERN_BITS = {len(FIRST)};",
        f"  localparam int SHIFTS = {longest + len(FIRST)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{parities}}};",
        f"  localparam string PATTERNS [2] = '{{\"{FIRST}\", \"{SECOND}\"}};",
        "",
        f"  {module.name} dut (.*);",
        "",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  int failures = 0;",
        "",
        "  function automatic logic pattern_bit(int pattern, int index);",
        "    return (index < PATTERN_BITS) ? (PATTERNS[pattern][index] == \"1\") : 1'b0;",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for port in module.ports:
        if module.direction.get(port) != "input":
            continue
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port == "scan_en":
            lines.append("    scan_en = 1'b1;")
        elif port != "scan_in":
            lines.append(f"    {port} = '0;")
    lines += [
        "    scan_in = '0;",
        "  end",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    first_clock = clocks[0]
    lines += [
        "",
        "  initial begin",
        "    for (int pattern = 0; pattern < 2; pattern++) begin",
        "      foreach (mismatches[chain]) begin",
        "        mismatches[chain] = 0;",
        "        compared[chain] = 0;",
        "      end",
        "      $display(\"scan: pattern %0d, %0d shifts\", pattern + 1, SHIFTS);",
        "      for (int shift = 0; shift <= SHIFTS; shift++) begin",
        f"        @(negedge {first_clock});",
        "",
        "        // Compare each chain once its first bit has reached scan_out",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "          automatic int index = shift - LENGTH[chain];",
        "          if (index >= 0 && index < PATTERN_BITS) begin",
        "            automatic logic expected = pattern_bit(pattern, index) ^ INVERTED[chain];",
        "            compared[chain]++;",
        "            if (scan_out[chain] !== expected) begin",
        "              if (mismatches[chain] < 4)",
        "                $display(\"scan: chain %0d bit %0d: got %b, expected %b\", chain, index, scan_out[chain], expected);",
        "              mismatches[chain]++;",
        "            end",
        "          end",
        "        end",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "          scan_in[chain] = pattern_bit(pattern, shift);",
        "        if (shift % 500 == 0 && shift > 0)",
        "          $display(\"scan: pattern %0d, shift %0d\", pattern + 1, shift);",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        $display(\"scan: pattern %0d chain %0d length %0d inverted %0d: %0d of %0d bits wrong\",",
        "                 pattern + 1, chain, LENGTH[chain], INVERTED[chain], mismatches[chain], compared[chain]);",
        "        if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)",
        "          failures++;",
        "      end",
        "    end",
        "    if (failures == 0)",
        "      $display(\"scan: PASS\");",
        "    else begin",
        "      $error(\"scan: %0d chain checks failed\", failures);",
        "      $display(\"scan: FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# Copy the RVT models under the LVT and SLVT names, since the kit models only RVT
def write_cell_copies(cell_dir, cells, path):
    sources = {}
    for source in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")) + [Path(cell_dir) / "empty.v"]:
        for match in re.finditer(r"(`timescale[^\n]*\n\s*)?\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule\b",
                                 source.read_text(), re.S):
            sources.setdefault(match.group(2), match.group(0))
    copies = []
    for cell in sorted(cells):
        suffix = CELL_SUFFIX.search(cell)
        if not suffix or suffix.group(1) == "R":
            continue
        base = cell[:suffix.start()]
        if base not in sources:
            raise SystemExit(f"scan: no model of {cell}")
        copies.append(sources[base].replace(f"{base}_ASAP7_75t_R", cell))
    Path(path).write_text("\n\n".join(copies) + "\n")
    return len(copies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--cells", required=True, help="folder of the RVT cell models")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--files-only", action="store_true", help="write the cell models and file list alone")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules, blocks, level, chains, netlists = read_levels(args.block, args.netlist, args.top)
    report = []
    for name, (_, block_chains) in blocks.items():
        for chain, (length, parity, _) in enumerate(block_chains):
            report.append(f"{name} chain {chain}: {length} flops, {'inverted' if parity else 'not inverted'}")
    for chain, (length, parity, stages) in enumerate(chains):
        through = [stage for stage in stages if "/" in stage]
        line = f"{args.top} chain {chain}: {length} flops, {'inverted' if parity else 'not inverted'}"
        if through:
            line += ", through " + " ".join(through)
        report.append(line)
    for line in report:
        print(f"scan: {line}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")

    # Write the testbench and its file list
    cells = set()
    for module in modules.values():
        cells.update(cell for cell, _, _ in module.instances if CELL_SUFFIX.search(cell))
    copies = write_cell_copies(args.cells, cells, out / "cell_copies.v")
    print(f"scan: {len(cells)} cell types, {copies} renamed model copies")
    if not args.files_only:
        write_testbench(level.module, chains, args.clock, out / "scan_tb.sv")
    cell_dir = Path(args.cells)
    files = [f"-v {path}" for path in sorted(cell_dir.glob("asap7sc7p5t_*.v"))]
    files += [f"-v {cell_dir / 'empty.v'}", f"-v {out / 'cell_copies.v'}"]
    files += [f"-v {Path(model).resolve()}" for model in args.model]
    files += [str(Path(netlist).resolve()) for netlist in netlists]
    if not args.files_only:
        files.append(str(out / "scan_tb.sv"))
        print(f"scan: testbench in {out / 'scan_tb.sv'}")
    (out / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    sys.exit(main())
