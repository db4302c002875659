#!/usr/bin/env python3
"""Copy of a structural netlist with some output ports turned into wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    head = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not head:
        sys.exit(f"drop_ports: FAIL module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in head.group(1).split(",")]
    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Take each port out of the header and declare it as a wire
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: FAIL {port} is not a port of {args.top}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: FAIL no output declaration of {port}")
        print(f"drop_ports: {port} is now a wire")
    header = "module %s (%s);" % (args.top, ", ".join(names))
    Path(args.out).write_text(text[:head.start()] + header + body + text[body_end:])
    print(f"drop_ports: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
