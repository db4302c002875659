#!/usr/bin/env python3
# Netlist copy with one instance pin on another net

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"move_pin: FAIL {message}")
    sys.exit(1)


def find_instance(text, name):
    # One instance by name, plain or escaped, up to its closing semicolon
    header = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?%s\s*\(" % re.escape(name), re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances are named {name}; one is needed")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def pin_pattern(pin):
    return re.compile(r"(\.%s\s*\()\s*([^()]*?)\s*(\))" % re.escape(pin))


def main():
    parser = argparse.ArgumentParser(description="Move one pin of one instance to another net")
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net that the pin takes")
    target.add_argument("--net-of", metavar="INSTANCE:PIN", help="take the net of another instance's pin")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    net = args.net
    if args.net_of:
        other, other_pin = args.net_of.rsplit(":", 1)
        start, end = find_instance(text, other)
        found = pin_pattern(other_pin).search(text, start, end)
        if not found:
            fail(f"{other} has no pin {other_pin}")
        net = found.group(2)
    elif not re.search(r"\(\s*\\?%s\s*\)" % re.escape(net), text) and \
            not re.search(r"^\s*(input|output|inout|wire)\b[^;]*[\s,]%s\s*[,;]" % re.escape(net), text, re.M):
        fail(f"{args.netlist} has no net {net}")

    # Move the pin
    start, end = find_instance(text, args.instance)
    body = text[start:end]
    found = pin_pattern(args.pin).search(body)
    if not found:
        fail(f"{args.instance} has no pin {args.pin}")
    if found.group(2) == net:
        fail(f"{args.instance} pin {args.pin} is already on {net}")
    body = body[:found.start()] + found.group(1) + net + found.group(3) + body[found.end():]
    Path(args.out).write_text(text[:start] + body + text[end:])
    print(f"move_pin: {args.instance} pin {args.pin}: {found.group(2)} -> {net}")
    print(f"move_pin: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
