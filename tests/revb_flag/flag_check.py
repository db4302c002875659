#!/usr/bin/env python3
# Overflow flag against the reference model

import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import gb_model as gm

BUFFER_ROWS = 4000
REGISTER_ROWS = 3000
VALUES = [0x40000000, 0x3FFFFFFF, 0xC0000000, 0xBFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x20000000, 1, 0xFFFFFFFF, 0]


def pack(update):
    return sum(value << (32 * field) for field, value in enumerate(update))


def buffer_stimulus(rng):
    """Short random timelines on four slots, each after a reset, with the model's flag."""
    rows, segments = [], []
    while len(rows) < BUFFER_ROWS - 20:
        rows += ["reset", None]
        start = len(rows)
        timeline = []
        for _ in range(rng.randrange(2, 10)):
            if rng.random() < 0.35:
                timeline.append(None)
                continue
            slot_i = rng.randrange(4)
            slot_j = rng.choice([slot for slot in range(4) if slot != slot_i])
            update_i = tuple(rng.choice(VALUES) if field in (0, 3) else 0 for field in range(4))
            update_j = tuple(rng.choice(VALUES) if field in (0, 3) else 0 for field in range(4))
            timeline.append((slot_i, slot_j, update_i, update_j))
        rows += timeline + [None, None]
        segments.append((start, len(rows), gm.buffer_overflow(timeline)))
    rows += [None] * (BUFFER_ROWS - len(rows))
    lines = []
    for row in rows:
        if row is None:
            word = 0
        elif row == "reset":
            word = 1 << 276
        else:
            slot_i, slot_j, update_i, update_j = row
            word = 1 << 272 | slot_i << 264 | slot_j << 256 | pack(update_i) << 128 | pack(update_j)
        lines.append("%070x" % word)
    return lines, segments


def register_stimulus(rng):
    """Random accesses, errors and overflows, with the model's status bit 1 after each cycle."""
    rows = []
    for _ in range(REGISTER_ROWS):
        rows.append((int(rng.random() < 0.4), int(rng.random() < 0.7), rng.choice([0, 0, 0, 1]),
                     rng.randrange(4), int(rng.random() < 0.1), int(rng.random() < 0.15)))

    # A write reaches the status register one cycle after its row, through the request registers
    status = gm.TileStatus("B")
    pending = None
    flags = []
    for valid, write, address, data, error, overflow in rows:
        status.step(error_set=error, overflow_set=overflow, write=pending)
        flags.append(int(status.overflow))
        pending = data if valid and write and address == 0 else None
    lines = ["%02x" % (v << 7 | w << 6 | a << 4 | d << 2 | e << 1 | o) for v, w, a, d, e, o in rows]
    return lines, rows, flags


def write_stimulus(folder, seed):
    rng = random.Random(seed)
    lines, segments = buffer_stimulus(rng)
    (folder / "buffer.hex").write_text("\n".join(lines) + "\n")
    (folder / "segments.json").write_text(json.dumps(segments))
    lines, rows, flags = register_stimulus(rng)
    (folder / "regs.hex").write_text("\n".join(lines) + "\n")
    (folder / "regs.json").write_text(json.dumps({"rows": rows, "flags": flags}))
    print(f"flag check: {len(segments)} buffer timelines and {len(rows)} register cycles, seed {seed}")


def read_lines(path, tag, width):
    table = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == tag:
            if len(parts) != width:
                sys.exit(f"flag check: unparsed line in {path}: {line}")
            table[int(parts[1])] = parts[2:]
    return table


def compare(folder):
    failures = 0

    # Buffer: the flag of each timeline, from any cycle in which the output was high
    samples = read_lines(folder / "buffer.log", "C", 4)
    segments = json.loads((folder / "segments.json").read_text())
    sets = 0
    for start, end, expected in segments:
        missing = [k for k in range(start, end) if k not in samples]
        if missing:
            sys.exit(f"flag check: buffer cycle {missing[0]} missing from the log")
        if any(samples[k][1] == "0" for k in range(start, end)):
            print(f"flag check: MISS timeline at row {start}: the lane stalled, so the model does not apply")
            failures += 1
            continue
        seen = any(samples[k][0] == "1" for k in range(start, end))
        sets += seen
        if seen != expected:
            print(f"flag check: MISS timeline at row {start}: model {int(expected)}, buffer {int(seen)}")
            failures += 1
    print(f"flag check: buffer, {len(segments)} timelines, {sets} with an overflow")

    # Register: each read response's bit 1 against the flag one cycle before
    samples = read_lines(folder / "regs.log", "R", 4)
    model = json.loads((folder / "regs.json").read_text())
    reads = 0
    for k in range(1, len(model["rows"])):
        if k not in samples:
            sys.exit(f"flag check: register cycle {k} missing from the log")
        if samples[k][0] != "1" or model["rows"][k - 1][2] != 0:
            continue
        reads += 1
        seen = int(samples[k][1], 16) >> 1 & 1
        if seen != model["flags"][k - 1]:
            print(f"flag check: MISS read at cycle {k}: model {model['flags'][k - 1]}, register {seen}")
            failures += 1
    rows = model["rows"]
    both = sum(1 for k in range(1, len(rows)) if rows[k][5] and rows[k - 1][0] and rows[k - 1][1]
               and rows[k - 1][2] == 0 and rows[k - 1][3] & 2)
    print(f"flag check: register, {reads} reads, {both} cycles with a set and a clear")
    print(f"flag check: {'PASS' if failures == 0 else 'FAIL'}, {failures} misses")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Revision B's overflow flag against the reference model.")
    parser.add_argument("step", choices=["stimulus", "compare"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "stimulus":
        write_stimulus(args.folder, args.seed)
        return 0
    return 0 if compare(args.folder) else 1


if __name__ == "__main__":
    sys.exit(main())
