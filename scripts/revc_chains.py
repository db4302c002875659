#!/usr/bin/env python3
"""Order of every chain of revision C's layout against revision A's chains and the plan."""
import argparse
import sys

from revc_plan import TILE_CHAINS, TOP_CHAIN, read_table


def plain(name):
    return name.replace("\\", "")


def links(rows, chain):
    # Flip-flops and blocks of one chain in order, buffers left out
    return [plain(row["instance"]) + ("/" + row["in_pin"] if row["kind"] == "block" else "")
            for row in rows if int(row["chain"]) == chain and row["kind"] in ("flop", "block")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="chains.tsv of revision A's cluster")
    parser.add_argument("after", help="chains.tsv of revision C's cluster")
    parser.add_argument("plan")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    segments = {}
    for line in open(args.plan):
        words = line.split()
        if words and words[0] == "segment" and int(words[1]) in TILE_CHAINS:
            segments[int(words[1])] = (plain(words[2]), plain(words[3]), int(words[4]))

    # Cut revision A's top chain at the plan's segments
    top = links(before, TOP_CHAIN)
    place = {name: index for index, name in enumerate(top)}
    failures = []
    expected = {}
    taken = []
    for chain in TILE_CHAINS:
        first, last, count = segments[chain]
        if first not in place or last not in place:
            sys.exit(f"revc_chains: FAIL segment {chain} names a flop that is not on revision A's chain {TOP_CHAIN}")
        segment = top[place[first]:place[last] + 1]
        if len(segment) != count:
            failures.append(f"segment {chain} holds {len(segment)} flops in revision A's order, the plan says {count}")
        taken.append((place[first], place[last]))
        tiles = links(before, chain)
        split = next(index for index, name in enumerate(tiles) if name.startswith("u_tile2/"))
        expected[chain] = tiles[:split] + segment + tiles[split:]
    start = min(first for first, _ in taken)
    end = max(last for _, last in taken)
    expected[TOP_CHAIN] = top[:start] + top[end + 1:]

    # Compare each chain of the layout, link by link
    for chain, want in sorted(expected.items()):
        got = links(after, chain)
        flops = sum(1 for name in got if "/" not in name)
        if got == want:
            print(f"revc_chains: chain {chain}: {len(got)} links in the planned order ({flops} top flops)")
            continue
        index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
        failures.append(f"chain {chain} departs from the plan at link {index}: "
                        f"{got[index] if index < len(got) else 'end'} where {want[index] if index < len(want) else 'end'} is planned")
    for failure in failures:
        print(f"revc_chains: FAIL {failure}")
    print(f"revc_chains: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
