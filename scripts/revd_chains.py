#!/usr/bin/env python3
"""Lengths and paths of the cluster's core-clock scan chains, from traces of the cluster and the tile."""

import argparse
import csv
import sys
from collections import Counter


def read_rows(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def check(cluster_rows, tile_rows, spliced, own, west, east, spread):
    tile = Counter(row["chain"] for row in tile_rows if row["kind"] == "flop")
    failures = []
    lengths = {}
    for chain in spliced + [own]:
        rows = [row for row in cluster_rows if row["chain"] == str(chain) and row["kind"] in ("flop", "block")]
        if not rows:
            failures.append(f"chain {chain} is not in the trace")
            continue
        blocks = [row["instance"] for row in rows if row["kind"] == "block"]
        for row in rows:
            if row["kind"] == "block" and str(chain) not in tile:
                failures.append(f"chain {chain} passes {row['instance']}, whose chain {chain} the tile trace lacks")
        lengths[chain] = sum(1 if row["kind"] == "flop" else tile[str(chain)] for row in rows)

        # The top's registers of a spliced chain lie between the two inner tiles, and nowhere else
        path = []
        for row in rows:
            step = row["instance"] if row["kind"] == "block" else "top"
            if not path or path[-1] != step:
                path.append(step)
        if chain == own:
            if blocks:
                failures.append(f"chain {chain} passes the blocks {' '.join(blocks)}")
        elif path.count("top") != 1 or west not in path or east not in path or \
                path.index("top") != path.index(west) + 1 or path.index(east) != path.index("top") + 1:
            failures.append(f"chain {chain} runs {' '.join(path)}, not its top registers between {west} and {east}")
        print(f"revd_chains: chain {chain}, {lengths[chain]} flops, {' '.join(path)}")

    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        for chain, length in sorted(lengths.items()):
            if abs(length - mean) > spread / 100 * mean:
                failures.append(f"chain {chain} has {length} flops, more than {spread}% from the mean of {mean:.1f}")
        print(f"revd_chains: mean {mean:.1f}, {min(lengths.values())} to {max(lengths.values())} "
              f"({100 * (max(lengths.values()) - mean) / mean:+.2f}% and {100 * (min(lengths.values()) - mean) / mean:+.2f}%)")
    for failure in failures:
        print(f"revd_chains: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", help="chains.tsv of the cluster")
    parser.add_argument("tile", help="chains.tsv of the tile")
    parser.add_argument("--spliced", type=int, nargs="+", default=list(range(8)))
    parser.add_argument("--own", type=int, default=8)
    parser.add_argument("--west", default="u_tile1")
    parser.add_argument("--east", default="u_tile2")
    parser.add_argument("--spread", type=float, default=5.0, help="percent of the mean")
    args = parser.parse_args()
    failures = check(read_rows(args.cluster), read_rows(args.tile), args.spliced, args.own, args.west, args.east,
                     args.spread)
    print("revd_chains: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
