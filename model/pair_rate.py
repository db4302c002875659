#!/usr/bin/env python3
# Pair rate over workload draws

import argparse
import pathlib
import random
import statistics
import sys
from multiprocessing import Pool

import cycle_model
import gen_cases
import systems

TARGET = 0.8
CYCLE_LIMIT = 36000
BENCH_SEED = gen_cases.CASES["bench"][1]


def cells(rng):
    """Four regions of a cell-list builder, each 256 atoms and 8,192 pairs."""
    regions, lanes = [], []
    for lane in range(4):
        corner = (18.5 + 40.0 * lane, 28.5, 38.5)
        atoms, pairs = systems.cell_region(rng, corner)
        regions.append(atoms)
        lanes.append(pairs)
    return systems.place_regions(regions, 1024), lanes


def shuffled(rng):
    """The benchmark generator with each group's second atoms in random order."""
    original = systems.nearest_pairs
    systems.nearest_pairs = lambda *args, **options: original(*args, **{**options, "shuffle": True})
    try:
        return gen_cases.bench(rng)
    finally:
        systems.nearest_pairs = original


FAMILIES = {"bench": gen_cases.bench, "cells": cells}
BUILDERS = {**FAMILIES, "shuffled": shuffled}

# Revisions and attempts: revision of the acceptance rule, then the policy
SETTINGS = {
    "A": ("A", {}),
    "A-every-stall": ("A", {"ready_rule": "every-stall"}),
    "A-before-mend": ("A", {"ready_rule": "with-run"}),
    "B": ("B", {}),
    "thresholds": ("B", {"stall_free": 1, "ready_free": 3}),
    "next-valid": ("B", {"stall_free": 1, "ready_lookahead": "valid"}),
    "next-group": ("B", {"stall_free": 1, "ready_lookahead": "group"}),
    "next-group-eviction": ("B", {"stall_free": 1, "ready_lookahead": "group-eviction"}),
    "evict-at-allocation": ("B", {"evict_at_allocation": True}),
    "thresholds+evict": ("B", {"stall_free": 1, "ready_free": 3, "evict_at_allocation": True}),
    "next-group+evict": ("B", {"stall_free": 1, "ready_lookahead": "group", "evict_at_allocation": True}),
    "idle-limit-1": ("B", {"idle_limit": 1}),
    "idle-limit-3": ("B", {"idle_limit": 3}),
    "A-idle-second": ("A", {"commit_second": False}),
    "B-idle-second": ("B", {"commit_second": False}),
}
WIDE_SETTINGS = ("A,A-every-stall,A-before-mend,B,thresholds,next-valid,next-group,next-group-eviction,"
                 "next-group+evict")
SIMULATED = [("bench", 16), ("cells", 14), ("cells", 15), ("cells", 130)]
SIMULATED_SETTINGS = ["A", "A-every-stall", "A-before-mend", "B", "thresholds", "next-valid", "next-group",
                      "next-group+evict"]

# Further draws of revision A on the RTL: the cell lists that its first mend missed, and its worst benchmark draw
REVISION_A_DRAWS = [("cells", 79), ("cells", 101), ("cells", 109), ("cells", 155), ("cells", 165), ("cells", 176),
                    ("bench", 116)]
REVISION_A_SETTINGS = ["A", "A-every-stall", "A-before-mend"]

# Benchmark figures of the revisions and of the earlier policies and pair orders
BENCHMARK_ROWS = [("bench", "A"), ("bench", "A-every-stall"), ("bench", "A-before-mend"), ("bench", "B"),
                  ("shuffled", "A-idle-second"), ("shuffled", "B-idle-second"),
                  ("shuffled", "A"), ("shuffled", "B")]


def draw_range(text):
    if text == "none":
        return []
    low, _, high = text.partition("-")
    return list(range(int(low), int(high or low) + 1))


def run(job):
    """Model one draw under one setting; return its figures."""
    family, seed, name = job
    revision, settings = SETTINGS[name]
    atoms, lanes = BUILDERS[family](random.Random(seed))
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    return family, seed, name, result["rate"], result["cycles"]


def summary_table(results, names, families, draws):
    """Worst, median and best rate of each setting and family, with the bench's own draw."""
    print(f"{'setting':<20} {'family':<6} {'draws':>5} {'worst':>7} {'at':>4} {'median':>7} {'best':>7} "
          f"{'below':>5} {'cycles':>13} {'bench':>7}")
    for name in names:
        for family in families:
            rows = [(results[family, seed, name], seed) for seed in draws[family]]
            rates = [rate for (rate, _), _ in rows]
            cycles = [count for (_, count), _ in rows]
            worst = min(rows)
            own = results.get(("bench", BENCH_SEED, name))
            own_text = f"{own[0]:.4f}" if family == "bench" and own else ""
            print(f"{name:<20} {family:<6} {len(rows):>5} {worst[0][0]:>7.4f} {worst[1]:>4} "
                  f"{statistics.median(rates):>7.4f} {max(rates):>7.4f} "
                  f"{sum(rate < TARGET for rate in rates):>5} {min(cycles):>6}-{max(cycles):<6} {own_text:>7}")


def detail_table(results, names, family, seeds):
    """Rate of every draw under every setting."""
    print(f"{family:<6} " + " ".join(f"{name[:10]:>10}" for name in names))
    for seed in seeds:
        print(f"{seed:<6} " + " ".join(f"{results[family, seed, name][0]:>10.4f}" for name in names))


def misses_table(results, names, draws):
    """Every draw on which a setting falls below the target rate or above the cycle limit, with its figures under
    every setting, and the draw of most evaluation cycles under each setting."""
    print(f"draws below {TARGET} or above {CYCLE_LIMIT} cycles under any setting")
    print(f"{'draw':<11} " + " ".join(f"{name[:18]:>18}" for name in names))
    for family in FAMILIES:
        seeds = [seed for seed in draws[family]
                 if any(results[family, seed, name][0] < TARGET or results[family, seed, name][1] > CYCLE_LIMIT
                        for name in names)]
        for seed in sorted(seeds, key=lambda seed: results[family, seed, names[0]][0]):
            figures = [results[family, seed, name] for name in names]
            marks = ["*" if rate < TARGET or cycles > CYCLE_LIMIT else " " for rate, cycles in figures]
            print(f"{family + str(seed):<11} " + " ".join(f"{rate:>8.4f} {cycles:>7}{mark}"
                                                        for (rate, cycles), mark in zip(figures, marks)))
    for name in names:
        for family in FAMILIES:
            if draws[family]:
                seed = max(draws[family], key=lambda seed: results[family, seed, name][1])
                below = sum(results[family, seed, name][0] < TARGET for seed in draws[family])
                above = sum(results[family, seed, name][1] > CYCLE_LIMIT for seed in draws[family])
                print(f"{name}: {family} {len(draws[family])} draws, {below} below {TARGET}, {above} above "
                      f"{CYCLE_LIMIT} cycles, most cycles {results[family, seed, name][1]} ({family}{seed})")


def write_cases(out_dir, entries):
    """Case folders of chosen draws for the testbench's workload test (+case=NAME +cases=DIR)."""
    for entry in entries:
        family, _, seed = entry.partition(":")
        name = f"{family}{seed}"
        gen_cases.CASES[name] = (FAMILIES[family], int(seed))
        print(f"writing {name} into {out_dir}", flush=True)
        gen_cases.write_case(name, out_dir)


def model_draws(jobs, threads):
    """Model every job in a pool of processes; return the figures by (family, seed, setting)."""
    print(f"modelling {len(jobs)} evaluations with {threads} processes", flush=True)
    results = {}
    with Pool(threads) as pool:
        for done, (family, seed, name, rate, cycles) in enumerate(pool.imap_unordered(run, jobs), 1):
            results[family, seed, name] = (rate, cycles)
            if done % 100 == 0:
                print(f"  {done} of {len(jobs)} done", flush=True)
    return results


def simulated_table(results, draws, names):
    """Rate and evaluation cycles of the draws that were also run on the RTL."""
    print(f"{'draw':<9} " + " ".join(f"{name[:18]:>18}" for name in names))
    for family, seed in draws:
        figures = [results[family, seed, name] for name in names]
        print(f"{family + str(seed):<9} " + " ".join(f"{rate:>9.4f} {cycles:>8}" for rate, cycles in figures))


def benchmark_table(results):
    """Rate and evaluation cycles of the benchmark's own draw."""
    print(f"{'order':<9} {'setting':<20} {'rate':>7} {'cycles':>7}")
    for family, name in BENCHMARK_ROWS:
        rate, cycles = results[family, BENCH_SEED, name]
        print(f"{family:<9} {name:<20} {rate:>7.4f} {cycles:>7}")


def main():
    parser = argparse.ArgumentParser(description="Pair rate of the revisions and attempts over workload draws.")
    parser.add_argument("--bench-seeds", default="1-40")
    parser.add_argument("--cell-draws", default="1-20")
    parser.add_argument("--settings", default=",".join(name for name in SETTINGS if "idle-second" not in name))
    parser.add_argument("--wide-bench-seeds", default="41-140", help="further draws, or none")
    parser.add_argument("--wide-cell-draws", default="21-220", help="further draws, or none")
    parser.add_argument("--wide-settings", default=WIDE_SETTINGS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--detail", action="store_true", help="also print the rate of every draw")
    parser.add_argument("--misses", action="store_true",
                        help="also print every further draw below the target rate or above the cycle limit")
    parser.add_argument("--write-cases", type=pathlib.Path, metavar="DIR",
                        help="write the case folders of --case entries into DIR and stop")
    parser.add_argument("--case", action="append", default=[], metavar="FAMILY:SEED")
    args = parser.parse_args()

    if args.write_cases:
        write_cases(args.write_cases, args.case)
        return 0

    names = args.settings.split(",")
    wide_names = args.wide_settings.split(",")
    unknown = [name for name in names + wide_names if name not in SETTINGS]
    if unknown:
        sys.exit(f"unknown settings {unknown}")

    # model the main draws under every setting
    draws = {"bench": draw_range(args.bench_seeds), "cells": draw_range(args.cell_draws)}
    jobs = [(family, seed, name) for family in FAMILIES for seed in draws[family] for name in names]
    if BENCH_SEED not in draws["bench"]:
        jobs += [("bench", BENCH_SEED, name) for name in names]
    jobs += [(family, BENCH_SEED, name) for family, name in BENCHMARK_ROWS
             if (family, BENCH_SEED, name) not in jobs]
    jobs += [(family, seed, name) for family, seed in SIMULATED for name in SIMULATED_SETTINGS
             if (family, seed, name) not in jobs]
    jobs += [(family, seed, name) for family, seed in REVISION_A_DRAWS for name in REVISION_A_SETTINGS
             if (family, seed, name) not in jobs]
    results = model_draws(jobs, args.threads)
    print()
    benchmark_table(results)
    print()
    summary_table(results, names, [family for family in FAMILIES if draws[family]], draws)
    print()
    simulated_table(results, SIMULATED, SIMULATED_SETTINGS)
    print()
    simulated_table(results, REVISION_A_DRAWS, REVISION_A_SETTINGS)
    if args.detail:
        for family in FAMILIES:
            print()
            detail_table(results, names, family, draws[family])

    # model the further draws under the chosen settings
    wide = {"bench": draw_range(args.wide_bench_seeds), "cells": draw_range(args.wide_cell_draws)}
    jobs = [(family, seed, name) for family in FAMILIES for seed in wide[family] for name in wide_names
            if (family, seed, name) not in results]
    if jobs:
        print()
        results.update(model_draws(jobs, args.threads))
        print()
        summary_table(results, wide_names, [family for family in FAMILIES if wide[family]], wide)
        if args.misses:
            print()
            misses_table(results, wide_names, wide)
    return 0


if __name__ == "__main__":
    sys.exit(main())
