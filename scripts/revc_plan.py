#!/usr/bin/env python3
# Revision C scan plan: the top's chain cut into segments for the tile chains

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

TOP_CHAIN = 8
TILE_CHAINS = range(8)


def fail(message):
    print(f"revc_plan: FAIL {message}")
    sys.exit(1)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def place(row, side):
    return (int(row[f"{side}_x"]) / 1000.0, int(row[f"{side}_y"]) / 1000.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def m1_nets(def_path):
    # Nets with an M1 segment or patch in the routed DEF
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    found = set()
    for net in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = net.split()[0]
        for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED", net)[1:]:
            words = segment.split()
            if words and words[0] == "M1" and (segment.count("(") >= 2 or "RECT" in segment):
                found.add(name.replace("\\", ""))
                break
    return found


class TopChain:
    def __init__(self, rows):
        self.flops = []
        self.links = []
        buffers = []
        for row in rows:
            if row["kind"] == "flop":
                self.links.append(buffers)
                self.flops.append(row)
                buffers = []
            elif row["kind"] in ("buffer", "inverter"):
                buffers.append(row)
            elif row["kind"] == "port":
                self.tail = buffers
            else:
                fail(f"chain {TOP_CHAIN} holds a {row['kind']} link ({row['instance']})")
        if any(row["kind"] == "inverter" for link in self.links for row in link):
            fail("the top's chain holds an inverter, which the plan does not handle")

    def cuttable(self, index):
        # A cut before flop INDEX needs a buffer in its link, so that the flop ahead keeps its output net
        return index > 0 and len(self.links[index]) > 0

    def driver(self, index):
        return self.links[index][-1]


class Run:
    # The nets of one tile chain between u_tile1 and u_tile2, each with its driver and its load
    def __init__(self, chain, rows):
        names = [row["instance"] for row in rows]
        if "u_tile1" not in names or "u_tile2" not in names:
            fail(f"chain {chain} does not pass u_tile1 and u_tile2")
        first = names.index("u_tile1")
        last = names.index("u_tile2")
        if last <= first:
            fail(f"chain {chain} reaches u_tile2 before u_tile1")
        self.drivers = rows[first:last]
        self.loads = rows[first + 1:last + 1]
        self.flops = sum(1 for row in rows if row["kind"] == "flop")

    def best(self, start, end):
        # Net whose driver is nearest the segment's first flop and whose load is nearest its end
        costs = [distance(place(driver, "out"), start) + distance(end, place(load, "in"))
                 for driver, load in zip(self.drivers, self.loads)]
        index = min(range(len(costs)), key=costs.__getitem__)
        return costs[index], index


def plan_segments(top, runs, lengths, share, prune):
    total = sum(lengths.values()) + len(top.flops)
    mean = total / 9.0
    low = math.ceil(mean * (1 - share))
    high = math.floor(mean * (1 + share))
    count = len(top.flops)
    flop_in = numpy.array([place(row, "in") for row in top.flops])
    cuttable = numpy.array([top.cuttable(index) for index in range(count)])
    driver_out = numpy.array([place(top.driver(index), "out") if cuttable[index] else (0.0, 0.0)
                              for index in range(count)])

    # Join lengths from each run net's driver to every flop, and from every cut's driver to each run net's load
    def spread(points, point):
        return numpy.abs(points[:, 0] - point[0]) + numpy.abs(points[:, 1] - point[1])

    starts = {}
    ends = {}
    for chain in TILE_CHAINS:
        run = runs[chain]
        starts[chain] = numpy.array([spread(flop_in, place(driver, "out")) for driver in run.drivers])
        ends[chain] = numpy.array([numpy.where(cuttable, spread(driver_out, place(load, "in")), numpy.inf)
                                   for load in run.loads])

    best = None
    for first in range(1, count):
        if not cuttable[first]:
            continue
        resume_low = first + count - high
        resume_high = first + count - low
        if resume_high >= count:
            break
        states = numpy.array([first])
        costs = numpy.array([0.0])
        parents = []
        for chain in TILE_CHAINS:
            reach = numpy.full(count, numpy.inf)
            parent = numpy.full(count, -1)
            for start, cost in zip(states, costs):
                lowest = start + low - lengths[chain]
                highest = min(start + high - lengths[chain], count - 1)
                if chain == TILE_CHAINS[-1]:
                    lowest = max(lowest, resume_low)
                    highest = min(highest, resume_high)
                if highest < lowest:
                    continue
                window = (starts[chain][:, start:start + 1] + ends[chain][:, lowest:highest + 1]).min(axis=0) + cost
                better = window < reach[lowest:highest + 1]
                reach[lowest:highest + 1][better] = window[better]
                parent[lowest:highest + 1][better] = start
            found = numpy.nonzero(numpy.isfinite(reach))[0]
            if len(found) == 0:
                break
            order = numpy.lexsort((found, reach[found]))[:prune]
            states = found[order]
            costs = reach[states]
            parents.append(parent)
        if len(parents) != len(TILE_CHAINS) or len(states) == 0:
            continue
        totals = costs + spread(flop_in[states], driver_out[first])
        pick = int(numpy.lexsort((states, totals))[0])
        if best is None or totals[pick] < best[0]:
            path = [int(states[pick])]
            for parent in reversed(parents):
                path.append(int(parent[path[-1]]))
            best = (float(totals[pick]), list(reversed(path)))
    if best is None:
        fail(f"no cut of the top's chain gives every chain {low} to {high} flops")
    return best[1], mean, low, high


def choose_spares(source, target, spares, used, step):
    # Spare buffers at even steps along the join, each the free one nearest its ideal place
    length = distance(source, target)
    stages = max(0, math.ceil(length / step) - 1)
    chosen = []
    for stage in range(1, stages + 1):
        fraction = stage / (stages + 1)
        ideal = (source[0] + fraction * (target[0] - source[0]), source[1] + fraction * (target[1] - source[1]))
        free = [row for row in spares if row["instance"] not in used]
        if not free:
            fail("no free spare buffer is left")
        spare = min(free, key=lambda row: (distance(place(row, "in"), ideal), row["instance"]))
        used.add(spare["instance"])
        chosen.append(spare)
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Cut the top's scan chain into segments for the tile chains")
    parser.add_argument("chains", help="chains.tsv of the cluster's routed layout")
    parser.add_argument("spares", help="spares.tsv of the cluster's routed layout")
    parser.add_argument("tile_chains", help="chains.tsv of the tile")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the cluster, for the M1 check")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--share", type=float, default=0.01, help="largest departure of a chain from the mean")
    parser.add_argument("--step", type=float, default=70.0, help="longest join between buffers, um")
    parser.add_argument("--prune", type=int, default=60)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # Read the chains
    rows = read_table(args.chains)
    by_chain = {}
    for row in rows:
        by_chain.setdefault(int(row["chain"]), []).append(row)
    top = TopChain(by_chain[TOP_CHAIN])
    tile_rows = read_table(args.tile_chains)
    tile_flops = {chain: sum(1 for row in tile_rows if int(row["chain"]) == chain and row["kind"] == "flop")
                  for chain in TILE_CHAINS}
    runs = {chain: Run(chain, by_chain[chain]) for chain in TILE_CHAINS}
    lengths = {chain: args.tiles * tile_flops[chain] + runs[chain].flops for chain in TILE_CHAINS}
    print(f"revc_plan: top chain {len(top.flops)} flops, {sum(1 for link in top.links if link)} links with a buffer")
    print("revc_plan: tile chains " + " ".join(f"{chain}:{lengths[chain]}" for chain in TILE_CHAINS))

    # Cut the top's chain
    bounds, mean, low, high = plan_segments(top, runs, lengths, args.share, args.prune)
    print(f"revc_plan: mean {mean:.1f} flops, every chain {low} to {high}")

    # Write the cuts and joins, with spare buffers on the long ones
    spares = read_table(args.spares)
    used = set()
    cuts = []
    joins = []
    segments = []

    def join(name, driver_row, driver_pin, driver_place, load_row, load_pin, load_place):
        chosen = choose_spares(driver_place, load_place, spares, used, args.step)
        places = [driver_place] + [place(row, "in") for row in chosen] + [load_place]
        length = sum(distance(a, b) for a, b in zip(places, places[1:]))
        joins.append((name, driver_row["instance"], driver_pin, driver_row["out_net"], load_row["instance"], load_pin,
                      load_row["in_net"], [row["instance"] for row in chosen], [row["tie"] for row in chosen], length))

    for chain in TILE_CHAINS:
        first, end = bounds[chain], bounds[chain + 1]
        start_flop = top.flops[first]
        end_buffer = top.driver(end)
        _, net = runs[chain].best(place(start_flop, "in"), place(end_buffer, "out"))
        run_driver = runs[chain].drivers[net]
        run_load = runs[chain].loads[net]
        segments.append((chain, start_flop["instance"], top.flops[end - 1]["instance"], end - first,
                         lengths[chain], lengths[chain] + end - first))
        cuts.append((start_flop["instance"], "SI", start_flop["in_net"]))
        cuts.append((run_load["instance"], run_load["in_pin"], run_load["in_net"]))
        join(f"chain{chain}_in", run_driver, run_driver["out_pin"], place(run_driver, "out"),
             start_flop, "SI", place(start_flop, "in"))
        join(f"chain{chain}_out", end_buffer, "Y", place(end_buffer, "out"),
             run_load, run_load["in_pin"], place(run_load, "in"))
    resume = top.flops[bounds[8]]
    cuts.append((resume["instance"], "SI", resume["in_net"]))
    resume_driver = top.driver(bounds[0])
    join(f"chain{TOP_CHAIN}_resume", resume_driver, "Y", place(resume_driver, "out"), resume, "SI", place(resume, "in"))
    top_length = len(top.flops) - (bounds[8] - bounds[0])

    # Refuse nets that carry M1
    touched = {cut[2] for cut in cuts} | {item[3] for item in joins} | {tie for item in joins for tie in item[8]}
    with_m1 = sorted(touched & m1_nets(args.def_path))
    if with_m1:
        fail(f"{len(with_m1)} nets of the plan carry M1, such as {with_m1[0]}")

    # Write the plan
    all_lengths = [segment[5] for segment in segments] + [top_length]
    out = [f"# Revision C scan plan, written by scripts/revc_plan.py from revision A's routed cluster",
           f"# mean {mean:.1f} flops a chain, window {low} to {high}, longest {max(all_lengths)}, shortest {min(all_lengths)}",
           f"# {len(cuts)} pins cut, {len(joins)} joins, {len(used)} spare buffers, "
           f"{sum(item[9] for item in joins):.0f} um of joins by Manhattan distance, {len(touched)} nets of revision A touched"]
    out.append("# segment CHAIN FIRST_FLOP LAST_FLOP FLOPS CHAIN_BEFORE CHAIN_AFTER")
    for chain, first, last, flops, before, after in segments:
        out.append(f"segment {chain} {first} {last} {flops} {before} {after}")
    out.append(f"segment {TOP_CHAIN} - - {top_length} {len(top.flops)} {top_length}")
    out.append("# cut INSTANCE PIN OLD_NET")
    for instance, pin, net in cuts:
        out.append(f"cut {instance} {pin} {net}")
    out.append("# join NAME DRIVER PIN NET LOAD PIN LENGTH_UM SPARES")
    for name, driver, pin, net, load, load_pin, _, chosen, _, length in joins:
        out.append(f"join {name} {driver} {pin} {net} {load} {load_pin} {length:.1f} {' '.join(chosen)}".rstrip())
    Path(args.out).write_text("\n".join(out) + "\n")
    for line in out[:3]:
        print("revc_plan: " + line[2:])
    for chain, first, last, flops, before, after in segments:
        print(f"revc_plan: chain {chain}: {before} + {flops} = {after} flops")
    print(f"revc_plan: chain {TOP_CHAIN}: {len(top.flops)} - {bounds[8] - bounds[0]} = {top_length} flops")
    print(f"revc_plan: wrote {args.out}")


if __name__ == "__main__":
    main()
