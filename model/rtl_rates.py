#!/usr/bin/env python3
# Pair rate of workload draws in the RTL against the cycle model

import argparse
import pathlib
import re
import subprocess
import sys
from multiprocessing import Pool

import gen_cases
import pair_rate

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)", re.M)
ROOT = pathlib.Path(__file__).resolve().parent.parent


def simulate(job):
    """Write one draw's case, run the bench's workload test on it and model it; return both figures."""
    family, seed, bench, out, setting = job
    name = f"{family}{seed}"
    cases = out / "cases"
    gen_cases.CASES[name] = (pair_rate.FAMILIES[family], seed)
    gen_cases.write_case(name, cases)
    run = subprocess.run([str(bench), "+verilator+seed+1", "+test=workload", f"+case={name}", f"+cases={cases}",
                          "+period_ns=0.937"], capture_output=True, text=True, cwd=ROOT)
    log = run.stdout + run.stderr
    (out / f"{name}.log").write_text(log)
    figures = dict(FIGURE.findall(log))
    faults = re.search(r"ERROR|Assertion failed|%Error", log)
    passed = (run.returncode == 0 and "BENCH PASS" in log and not faults
              and {"pairs_per_cycle", "evaluation_cycles"} <= figures.keys())
    _, _, _, model_rate, model_cycles = pair_rate.run((family, seed, setting))
    return family, seed, passed, figures, model_rate, model_cycles


def main():
    parser = argparse.ArgumentParser(description="Run workload draws on the RTL bench and compare with the model.")
    parser.add_argument("bench", type=pathlib.Path, help="the bench's Verilator binary, built from revision A's RTL")
    parser.add_argument("--draws", action="append", default=[], metavar="FAMILY:LOW-HIGH",
                        help="draws to run, such as cells:21-220 (repeatable)")
    parser.add_argument("--setting", default="A", choices=list(pair_rate.SETTINGS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/rtl_rates"))
    args = parser.parse_args()

    # List the draws
    jobs = []
    out = args.out.resolve()
    (out / "cases").mkdir(parents=True, exist_ok=True)
    for entry in args.draws or ["cells:21-220"]:
        family, _, span = entry.partition(":")
        if family not in pair_rate.FAMILIES:
            sys.exit(f"rtl_rates: unknown family {family}")
        jobs += [(family, seed, args.bench.resolve(), out, args.setting) for seed in pair_rate.draw_range(span)]
    print(f"rtl_rates: {len(jobs)} draws on {args.bench} with {args.threads} processes", flush=True)

    # Run them and compare each with the model: the rate must agree to the fourth decimal, and the evaluation
    # cycles are counted apart, since the model's fixed costs after the last pair are not exact on every draw
    failures = 0
    rows = []
    cycle_gaps = []
    with Pool(args.threads) as pool:
        for family, seed, passed, figures, model_rate, model_cycles in pool.imap(simulate, jobs):
            name = f"{family}{seed}"
            if not passed:
                failures += 1
                print(f"rtl_rates: {name} FAILED in the bench, see {out / (name + '.log')}", flush=True)
                continue
            rate = float(figures["pairs_per_cycle"])
            cycles = int(figures["evaluation_cycles"])
            same_rate = f"{rate:.4f}" == f"{model_rate:.4f}"
            if not same_rate:
                failures += 1
            if cycles != model_cycles:
                cycle_gaps.append(model_cycles - cycles)
            rows.append((name, rate, cycles))
            note = "" if same_rate else "  RATE DIFFERS"
            if cycles != model_cycles:
                note += f"  (cycles differ by {model_cycles - cycles:+d})"
            print(f"rtl_rates: {name} RTL {rate:.4f} in {cycles} cycles, model {model_rate:.4f} in {model_cycles}"
                  + note, flush=True)

    # Summarize the RTL's figures
    if rows:
        rates = sorted(rate for _, rate, _ in rows)
        worst = min(rows, key=lambda row: row[1])
        below = sum(rate < pair_rate.TARGET for rate in rates)
        middle = len(rates) // 2
        median = rates[middle] if len(rates) % 2 else (rates[middle - 1] + rates[middle]) / 2
        cycles = [count for _, _, count in rows]
        print(f"rtl_rates: {len(rows)} draws in the RTL, worst {worst[1]:.4f} ({worst[0]}), median {median:.4f}, "
              f"best {rates[-1]:.4f}, {below} below {pair_rate.TARGET}, {min(cycles)} to {max(cycles)} cycles, "
              f"mean {sum(cycles) / len(cycles):.0f}")
        gaps = f", the model {min(cycle_gaps):+d} to {max(cycle_gaps):+d} on the rest" if cycle_gaps else ""
        print(f"rtl_rates: evaluation cycles equal to the model's on {len(rows) - len(cycle_gaps)} of {len(rows)}"
              + gaps)
    verdict = failures == 0 and len(rows) == len(jobs)
    print(f"rtl_rates: {'PASS' if verdict else 'FAIL'}, the rate of {len(jobs) - failures} of {len(jobs)} draws equal "
          f"to the model's")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
