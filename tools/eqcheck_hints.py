#!/usr/bin/env python3
# Register hints for a patched netlist

import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"eqcheck_hints: FAIL {message}")
    sys.exit(1)


def read_registers(path):
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: expected a register and a flop instance, read '{line}'")
        register, instance = words
        if register in registers:
            fail(f"{path}:{number}: {register} is listed twice")
        registers[register] = instance
    if not registers:
        fail(f"{path} lists no register")
    return registers


def read_instances(path):
    # Instance names of the netlist, escaped names without their backslash
    instances = set()
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        instances.add(match.group(1))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Copy the synthesis stages and point the ladder's new registers at the spare flops that hold them")
    parser.add_argument("stages")
    parser.add_argument("registers")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    instances = read_instances(args.netlist)
    print(f"eqcheck_hints: {len(registers)} registers in {args.registers}, {len(instances)} instances in {args.netlist}")

    # Take the stages as synthesis wrote them
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.stages, out)
    ladder = out / "ladder.txt"
    if not ladder.exists():
        fail(f"{args.stages} holds no ladder.txt")

    # Rewrite the instance column of each new register
    lines = ladder.read_text().split("\n")
    found = {}
    kept = missing = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if not line or line.startswith("#") or fields[0] == "stage":
            continue
        if len(fields) != 6:
            fail(f"ladder line {index + 1} has {len(fields)} fields: '{line}'")
        source, fate, instance = fields[:3]
        if source in registers:
            if fate != "kept":
                fail(f"{source} is {fate} in the ladder, not kept")
            if source in found:
                fail(f"{source} stands twice in the ladder")
            fields[2] = registers[source]
            lines[index] = "\t".join(fields)
            found[source] = instance
            instance = fields[2]
        if fate == "kept":
            kept += 1
            if instance not in instances:
                missing += 1
                if missing <= 5:
                    print(f"eqcheck_hints: {source} is kept as {instance}, which the netlist lacks")
    for register in registers:
        if register not in found:
            fail(f"{register} has no row in the ladder")
        if registers[register] not in instances:
            fail(f"{registers[register]}, which holds {register}, is not in the netlist")
    if missing:
        fail(f"{missing} of {kept} kept registers of the ladder are not in the netlist")
    ladder.write_text("\n".join(lines))

    for register, instance in registers.items():
        print(f"eqcheck_hints: {register}: {found[register]} -> {instance}")
    print(f"eqcheck_hints: {kept} kept registers, all in the netlist; wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
