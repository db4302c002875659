#!/usr/bin/env python3
# Netlist copy with one pin moved to another net

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"rewire_netlist: FAIL {message}")
    sys.exit(1)


def net_pattern(name):
    # A net in a pin connection, plain or escaped
    return re.compile(r"\(\s*\\?%s\s*\)" % re.escape(name))


def main():
    parser = argparse.ArgumentParser(description="Move the input of the gate that drives one net from one net to another")
    parser.add_argument("netlist")
    parser.add_argument("--gate-output", required=True, help="net that the gate to change drives")
    parser.add_argument("--old", required=True, help="net that one of its inputs takes now")
    parser.add_argument("--new", required=True, help="net that this input takes instead")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if not net_pattern(args.new).search(text):
        fail(f"no pin of {args.netlist} is on {args.new}")

    # Find the one instance with a pin on the gate's output and a pin on the old net
    instance = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\((?:[^;]*?)\);", re.M | re.S)
    matches = [match for match in instance.finditer(text)
               if net_pattern(args.gate_output).search(match.group(0)) and net_pattern(args.old).search(match.group(0))]
    if len(matches) != 1:
        fail(f"{len(matches)} instances have pins on both {args.gate_output} and {args.old}; one is needed")
    match = matches[0]
    new = "\\" + args.new + " " if re.search(r"\W", args.new) else args.new
    body, count = net_pattern(args.old).subn(lambda _: f"({new})", match.group(0))
    if count != 1:
        fail(f"{count} pins of the instance are on {args.old}; one is needed")

    Path(args.out).write_text(text[:match.start()] + body + text[match.end():])
    print(f"rewire_netlist: {' '.join(match.group(0).split()[:2])}: {args.old} -> {args.new}")
    print(f"rewire_netlist: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
