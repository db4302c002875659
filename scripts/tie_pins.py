#!/usr/bin/env python3
"""Copy of a structural netlist with one input pin or bus of some instances tied low."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="instance names, a glob pattern")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\(([^;]*?)\);", re.M | re.S)
    connection = re.compile(r"\.%s\s*\((\{[^}]*\}|[^()]*)\)" % re.escape(args.pin))
    tied = f".{args.pin}({args.width}'b{'0' * args.width})"
    pieces = []
    last = 0
    count = 0
    for match in instance.finditer(text):
        if not fnmatch.fnmatchcase(match.group(2).lstrip("\\"), args.instance):
            continue
        body, found = connection.subn(tied, match.group(0))
        if found != 1:
            sys.exit(f"tie_pins: FAIL {match.group(2)} has {found} connections of {args.pin}")
        pieces.append(text[last:match.start()])
        pieces.append(body)
        last = match.end()
        count += 1
        print(f"tie_pins: {match.group(2)}.{args.pin} tied low")
    if count == 0:
        sys.exit(f"tie_pins: FAIL no instance matches {args.instance}")
    pieces.append(text[last:])
    Path(args.out).write_text("".join(pieces))
    print(f"tie_pins: {count} instances, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
