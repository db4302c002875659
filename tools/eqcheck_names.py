#!/usr/bin/env python3
# Register names for a patched netlist

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eqcheck_names: FAIL {message}")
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
        if register in registers or instance in registers.values():
            fail(f"{path}:{number}: {register} or {instance} is listed twice")
        registers[register] = instance
    if not registers:
        fail(f"{path} lists no register")
    return registers


def read_ladder(path):
    # Kept registers of the synthesis ladder: source name to instance
    kept = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if not line or line.startswith("#") or fields[0] == "stage":
            continue
        if len(fields) != 6:
            fail(f"{path}:{number} has {len(fields)} fields: '{line}'")
        if fields[1] == "kept":
            kept[fields[0]] = fields[2]
    return kept


def instance_pattern(name):
    # An instance header: cell, then the name, plain or escaped
    return re.compile(r"^(\s*[A-Za-z_]\w*\s+)\\?%s(\s*\()" % re.escape(name), re.M)


def main():
    parser = argparse.ArgumentParser(description="Give each spare flop that holds a new register the name that synthesis gave the register")
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("ladder")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    kept = read_ladder(args.ladder)
    text = Path(args.netlist).read_text()
    print(f"eqcheck_names: {len(registers)} registers in {args.registers}, {len(kept)} kept registers in {args.ladder}")

    # Rename each spare flop, one instance header each
    for register, spare in registers.items():
        if register not in kept:
            fail(f"{register} is not a kept register of the ladder")
        name = kept[register]
        if instance_pattern(name).search(text):
            fail(f"the netlist already has an instance {name}")
        escaped = "\\" + name + " " if re.search(r"\W", name) else name
        text, count = instance_pattern(spare).subn(lambda match: match.group(1) + escaped + match.group(2), text)
        if count != 1:
            fail(f"{count} instances are named {spare}; one is needed")
        print(f"eqcheck_names: {spare} -> {name} ({register})")

    # Every kept register of the ladder now pairs by name
    names = {match.group(1) for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", text, re.M)}
    missing = sorted(source for source, name in kept.items() if name not in names)
    for source in missing[:5]:
        print(f"eqcheck_names: {source} is kept as {kept[source]}, which the netlist lacks")
    if missing:
        fail(f"{len(missing)} of {len(kept)} kept registers of the ladder are not in the netlist")

    Path(args.out).write_text(text)
    print(f"eqcheck_names: all {len(kept)} kept registers of the ladder are in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
