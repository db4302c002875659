#!/usr/bin/env python3
# Overflow flag against the reference model

import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import gb_model as gm

BUFFER_ROWS = 6000
REGISTER_ROWS = 4000
VALUES = [0x40000000, 0x3FFFFFFF, 0xC0000000, 0xBFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x20000000, 1, 0xFFFFFFFF, 0]
EVENT_FLOOR = 5

# Accesses: (valid, write, register, data bits 1:0, upper bits set)
IDLE = (0, 0, 0, 0, 0)
READ_STATUS = (1, 0, gm.REG_STATUS, 0, 0)
CLEAR = (1, 1, gm.REG_EVICTIONS, 1, 0)
CLEAR_ALL_ONES = (1, 1, gm.REG_EVICTIONS, 3, 1)
KEEPING_WRITES = [(1, 1, gm.REG_STATUS, 2, 0), (1, 1, gm.REG_STATUS, 3, 1), (1, 1, gm.REG_STATUS, 0, 0),
                  (1, 1, gm.REG_EVICTIONS, 2, 1), (1, 1, gm.REG_EVICTIONS, 0, 0), (1, 1, gm.REG_PAIRS, 1, 0),
                  (1, 1, gm.REG_STALLS, 3, 1)]
OTHER_READS = [(1, 0, gm.REG_EVICTIONS, 0, 0), (1, 0, gm.REG_PAIRS, 3, 1)]


def random_access(rng):
    draw = rng.random()
    if draw < 0.55:
        return IDLE
    if draw < 0.78:
        return READ_STATUS
    if draw < 0.86:
        return rng.choice([CLEAR, CLEAR_ALL_ONES])
    if draw < 0.97:
        return rng.choice(KEEPING_WRITES)
    return rng.choice(OTHER_READS)


def access_data(access):
    _, _, _, low, upper = access
    return low | (0xFFFFFFFC if upper else 0)


class Replay:
    """Reference model of the tile's registers, one row a cycle, with the events that the rows meet."""

    def __init__(self):
        self.status = gm.TileStatus("B")
        self.last_access = IDLE
        self.last_reset = True
        self.add_before = False
        self.events = {name: 0 for name in EVENT_NAMES}

    def step(self, add_overflow, access, error, reset):
        """One cycle; return (flag after it, expected response or None)."""
        status = self.status
        valid, write, register, _, _ = self.last_access
        taken = valid and not self.last_reset
        write_now = (register, access_data(self.last_access)) if taken and write else None
        response = None
        if taken and not reset:
            response = status.read() if register == gm.REG_STATUS else -1
        self.count(add_overflow, write_now, taken and not write and register == gm.REG_STATUS, reset)
        status.step(error_set=error, add_overflow=add_overflow, write=write_now, reset=reset)
        self.last_access, self.last_reset = access, reset
        return status.overflow, response

    def count(self, add_overflow, write_now, read_now, reset):
        setting = self.status.field_overflow and not reset
        clearing = write_now is not None and write_now[0] == gm.REG_EVICTIONS and write_now[1] & 1
        keeping = write_now is not None and not clearing
        events = self.events
        events["sets"] += setting
        events["clear in the set's cycle"] += setting and clearing
        events["clear in the add's cycle"] += add_overflow and clearing and not reset
        events["clear after the set"] += clearing and self.status.overflow and not setting
        events["read in the set's cycle, flag 0"] += setting and read_now and not self.status.overflow
        events["read after the set"] += read_now and self.status.overflow
        events["write that keeps a set flag"] += keeping and self.status.overflow and not reset
        events["add, then reset"] += self.add_before and reset and not self.last_reset
        events["add in a reset's first cycle"] += add_overflow and reset and not self.last_reset
        self.add_before = add_overflow


EVENT_NAMES = ["sets", "clear in the set's cycle", "clear in the add's cycle", "clear after the set",
               "read in the set's cycle, flag 0", "read after the set", "write that keeps a set flag",
               "add, then reset", "add in a reset's first cycle"]


# Buffer and registers as in the tile

def random_update(rng):
    slot_i = rng.randrange(4)
    slot_j = rng.choice([slot for slot in range(4) if slot != slot_i])
    update_i = tuple(rng.choice(VALUES) for _ in range(4))
    update_j = tuple(rng.choice(VALUES) for _ in range(4))
    return slot_i, slot_j, update_i, update_j


def buffer_stimulus(rng):
    """Random updates, accesses and resets of two to four cycles, with accesses aimed at the overflows."""
    adds = gm.BufferAdds()
    replay = Replay()
    planned = {}
    rows, flags, responses = [], [], []
    reset_left = 2
    for k in range(BUFFER_ROWS):
        plan = planned.pop(k, {})
        reset = reset_left > 0 or plan.get("reset", False)
        if reset_left > 0:
            reset_left -= 1
        elif plan.get("reset"):
            reset_left = plan["reset_cycles"] - 1
        elif rng.random() < 0.004:
            reset, reset_left = True, rng.randrange(1, 4)
        update = None if reset or rng.random() < 0.3 else random_update(rng)
        access = plan.get("access", random_access(rng))
        error = int(rng.random() < 0.05)
        add_overflow = adds.step(update, reset)
        flag, response = replay.step(add_overflow, access, error, reset)

        # Aim an access or a reset at the add of this row's update, which falls in the next row's cycle
        if adds.pending and not reset:
            aim = rng.randrange(8)
            if aim < 6:
                # an access in row r is taken in cycle r + 1: rows k, k + 1, k + 2 meet the add, the set and after
                offset = aim % 3
                planned.setdefault(k + offset, {})["access"] = CLEAR if aim < 3 else READ_STATUS
            elif aim == 6:
                planned.setdefault(k + 2, {}).update(reset=True, reset_cycles=rng.randrange(2, 4))
            else:
                planned.setdefault(k + 1, {}).update(reset=True, reset_cycles=rng.randrange(2, 4))
        rows.append((int(reset), update, access, error))
        flags.append(int(flag))
        responses.append(response)
    lines = []
    for reset, update, access, error in rows:
        valid, write, register, low, upper = access
        word = (valid << 7 | write << 6 | register << 4 | low << 2 | upper << 1 | error) << 280 | reset << 276
        if update is not None:
            slot_i, slot_j, update_i, update_j = update
            word |= 1 << 272 | slot_i << 264 | slot_j << 256 | pack(update_i) << 128 | pack(update_j)
        lines.append("%072x" % word)
    return lines, {"flags": flags, "responses": responses, "events": replay.events}


def pack(update):
    return sum(value << (32 * field) for field, value in enumerate(update))


# Registers alone, with the buffer's output drawn at random

def register_stimulus(rng):
    rows = []
    reset_left = 2
    for _ in range(REGISTER_ROWS):
        if reset_left == 0 and rng.random() < 0.03:
            reset_left = rng.randrange(1, 4)
        reset = reset_left > 0
        reset_left = max(0, reset_left - 1)
        rows.append((int(reset), random_access(rng), int(rng.random() < 0.1), int(rng.random() < 0.15)))

    # overflow_set is the field registers' output, so it stands for an add one cycle earlier
    replay = Replay()
    replay.status.field_overflow = bool(rows[0][3])
    flags, responses = [], []
    for k, (reset, access, error, _) in enumerate(rows):
        add_overflow = bool(rows[k + 1][3]) if k + 1 < len(rows) else False
        flag, response = replay.step(add_overflow, access, error, bool(reset))
        flags.append(int(flag))
        responses.append(response)
    lines = []
    for reset, (valid, write, register, low, upper), error, overflow in rows:
        lines.append("%03x" % (reset << 9 | valid << 8 | write << 7 | register << 5 | low << 3 | upper << 2
                               | error << 1 | overflow))
    return lines, {"flags": flags, "responses": responses, "events": replay.events}


def write_stimulus(folder, seed):
    rng = random.Random(seed)
    lines, model = buffer_stimulus(rng)
    (folder / "buffer.hex").write_text("\n".join(lines) + "\n")
    (folder / "buffer.json").write_text(json.dumps(model))
    lines, model = register_stimulus(rng)
    (folder / "regs.hex").write_text("\n".join(lines) + "\n")
    (folder / "regs.json").write_text(json.dumps(model))
    print(f"flag check: {BUFFER_ROWS} buffer cycles and {REGISTER_ROWS} register cycles, seed {seed}")


def read_lines(path, tag, width):
    table = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == tag:
            if len(parts) != width:
                sys.exit(f"flag check: unparsed line in {path}: {line}")
            table[int(parts[1])] = parts[2:]
    return table


def compare_run(name, samples, model, has_lane):
    """Flag after every cycle and every STATUS response against the model; return the misses."""
    misses = 0
    reads = 0
    for k, flag in enumerate(model["flags"]):
        if k not in samples:
            sys.exit(f"flag check: {name} cycle {k} missing from the log")
        sample = samples[k]
        if has_lane:
            seen_flag, lane_run, rvalid, rdata = sample
            if lane_run != "1":
                print(f"flag check: MISS {name} cycle {k}: the lane stalled, so the model does not apply")
                misses += 1
                continue
        else:
            seen_flag, rvalid, rdata = sample
        if seen_flag != str(flag):
            print(f"flag check: MISS {name} cycle {k}: flag model {flag}, RTL {seen_flag}")
            misses += 1
        expected = model["responses"][k]
        if (expected is not None) != (rvalid == "1"):
            print(f"flag check: MISS {name} cycle {k}: response model {expected is not None}, RTL {rvalid}")
            misses += 1
        elif expected is not None and expected >= 0:
            reads += 1
            if int(rdata, 16) & 0x1F != expected:
                print(f"flag check: MISS {name} cycle {k}: STATUS model {expected:02x}, RTL {int(rdata, 16) & 0x1f:02x}")
                misses += 1
    print(f"flag check: {name}, {len(model['flags'])} cycles, {reads} STATUS reads")
    for event, count in model["events"].items():
        print(f"flag check: {name}, {count} x {event}")
        if count < EVENT_FLOOR:
            print(f"flag check: MISS {name}: {event} met {count} times, fewer than {EVENT_FLOOR}")
            misses += 1
    return misses


def compare(folder):
    misses = compare_run("buffer and registers", read_lines(folder / "buffer.log", "C", 6),
                         json.loads((folder / "buffer.json").read_text()), True)
    misses += compare_run("registers", read_lines(folder / "regs.log", "R", 5),
                          json.loads((folder / "regs.json").read_text()), False)
    print(f"flag check: {'PASS' if misses == 0 else 'FAIL'}, {misses} misses")
    return misses == 0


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
