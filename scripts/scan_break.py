# Faulty copy of a netlist for the scan check

import argparse
import re
from pathlib import Path

FLOP = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) *\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--fault", choices=["swap-si", "tie-se"], required=True)
    parser.add_argument("--index", type=int, default=100, help="flop, in the netlist's order")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    first = flops[args.index]
    pin = "SI" if args.fault == "swap-si" else "SE"
    connection = re.compile(r"\.%s\(([^()]*)\)" % pin)

    # Swap the scan inputs of two flops, or hold one flop's scan enable low
    if args.fault == "swap-si":
        second = flops[args.index + len(flops) // 2]
        nets = [connection.search(match.group(0)).group(1) for match in (first, second)]
        edits = [(first, nets[1]), (second, nets[0])]
        names = f"{first.group(2).strip()} and {second.group(2).strip()}"
    else:
        edits = [(first, "1'b0")]
        names = first.group(2).strip()
    for match, net in sorted(edits, key=lambda item: -item[0].start()):
        block = connection.sub(f".{pin}({net})", match.group(0))
        text = text[:match.start()] + block + text[match.end():]
    Path(args.output).write_text(text)
    print(f"scan_break: {args.fault} on {names}, written to {args.output}")


if __name__ == "__main__":
    main()
