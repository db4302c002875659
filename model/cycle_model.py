#!/usr/bin/env python3
# Lane and combining-buffer cycle model

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass

import gb_model
import systems
from gen_cases import CASES

FREE, LIVE, COMMITTED = 0, 1, 2

STALL_FREE = 2
READY_FREE = gb_model.READY_FREE
IDLE_LIMIT = gb_model.IDLE_LIMIT
BANK_PIPELINE = 6
LANE_DEPTH = 23
LOAD_TAIL = 8
RADIUS_DEPTH = 24
CHAIN_DEPTH = 15
UNLOAD_LATENCY = 10
EMPTY_AFTER_EOP = {"A": 1, "B": 2}
READY_RULES = ("held-new-i", "every-stall", "with-run")

# The eviction schedule counts from the core reset, so its phase at the atom
# frame follows from the testbench's timing, in which each tile's bank leads
# the model's cycle by two. The phase is not part of the interface.
SCHEDULE_PHASE = 2

# The first pass waits for the atom frame and for the loader's clear of the
# banks' 256 rows, whichever ends later.
BANK_ROWS = 256

# The drain reaches the buffers through the sequencer's settle step and its
# registers, six cycles after the cycle in which every tile has seen its
# end-of-pass word, stalled or not. A drain commits entries that the lane's
# last pairs would still hit, so an early drain splits groups and ends late.
DRAIN_LATENCY = 6


@dataclass
class Policy:
    depth: int = 16
    lane_depth: int = LANE_DEPTH
    idle_limit: int = IDLE_LIMIT
    commit_second: bool = True
    hold_idle: bool = False
    stall_free: int = STALL_FREE
    ready_free: int | None = None
    ready_rule: str = "held-new-i"
    ready_lookahead: str = ""
    evict_at_allocation: bool = False

    def __post_init__(self):
        assert self.ready_rule in READY_RULES, f"unknown ready rule {self.ready_rule}"


class Buffer:
    """Combining buffer of one tile: slot, state and idle count per entry."""

    def __init__(self, policy):
        self.policy = policy
        self.state = [FREE] * policy.depth
        self.slot = [0] * policy.depth
        self.idle = [0] * policy.depth
        self.live = {}
        self.free = policy.depth
        self.evictions = 0
        self.peak_used = 0
        self.young = set()

    def step(self, updates, bank, drain, running=True):
        """One cycle: take the updates, age, commit and evict; return next_free."""
        state, slot, idle, live = self.state, self.slot, self.idle, self.live
        depth = self.policy.depth

        # add hits and allocate misses
        touched = set()
        allocated = set()
        young = set()
        for position, target in enumerate(updates):
            index = live.get(target)
            if index is None:
                index = state.index(FREE)
                state[index] = LIVE
                slot[index] = target
                live[target] = index
                self.free -= 1
                allocated.add(index)
                if self.policy.commit_second and position == 1:
                    idle[index] = self.policy.idle_limit - 1
                    young.add(index)
                    continue
            idle[index] = 0
            touched.add(index)

        # pick the eviction from the entries committed before this cycle, or
        # a second atom's entry of the last cycle that this cycle did not hit
        victim = -1
        for index in range(depth):
            if slot[index] & 3 != bank or index in allocated:
                continue
            if state[index] == COMMITTED or (index in self.young and index not in touched):
                victim = index
                break

        # variant: a second atom's new entry leaves at once if its bank has nothing else
        if victim < 0 and self.policy.evict_at_allocation:
            for index in sorted(young):
                if slot[index] & 3 == bank:
                    victim = index
                    young.discard(index)
                    break
        self.young = young
        if victim >= 0 and state[victim] == LIVE:
            del live[slot[victim]]
            state[victim] = COMMITTED

        # age and commit the live entries; a drain commits those without a hit,
        # and an entry taken in this cycle is live only from the next
        for target, index in list(live.items()):
            if index not in touched and index not in young and (running or not self.policy.hold_idle):
                idle[index] += 1
            drained = drain and index not in touched and index not in allocated
            if drained or idle[index] >= self.policy.idle_limit:
                state[index] = COMMITTED
                del live[target]

        # free the evicted entry
        if victim >= 0:
            state[victim] = FREE
            self.free += 1
            self.evictions += 1
        self.peak_used = max(self.peak_used, depth - self.free)
        return self.free

    def waiting(self, bank):
        """Whether a committed entry waits for the bank."""
        return int(any(state == COMMITTED and slot & 3 == bank for state, slot in zip(self.state, self.slot)))


class Tile:
    """Pin registers, lane pipeline and buffer of one tile."""

    def __init__(self, number, policy, revision):
        self.number = number
        self.policy = policy
        self.revision = revision
        self.buffer = Buffer(policy)
        self.pipe = [None] * policy.lane_depth
        self.pin_valid = 0
        self.pin_word = 0
        self.pin_ready = 0
        self.pin_ready_before = 0
        self.pin_cycle = 0
        self.lane_run = 1
        self.tile_ready = 0
        self.pass_open = False
        self.eop_seen = False
        self.drain = False
        self.following = None
        self.taken = []
        self.taken_cycles = []
        self.stalls = 0
        self.errors = 0

    def accepted(self):
        return gb_model.beat_taken(self.revision, self.pin_valid, self.pin_ready, self.pin_ready_before)

    def new_i_held(self):
        """Whether the pins hold a taken new-i word that the tile accepts."""
        pin = self.pin_word
        dropped = not self.pass_open or self.following is not None
        return bool(self.accepted() and pin & gb_model.WORD_VALID and pin & gb_model.WORD_NEW_I and not dropped)

    def step(self, cycle, pair_valid, beat, pair_ready, start):
        """One cycle of the tile; updates its registers at the cycle's end."""
        word = beat >> (24 * self.number) & 0xFFFFFF
        pass_open = self.pass_open or start
        held = self.new_i_held()

        # note the end-of-pass word for the drain, whether the lane runs or not
        if start:
            self.eop_seen = False
        if self.accepted() and self.pin_word & gb_model.WORD_EOP:
            self.eop_seen = True

        updates = ()
        closing = False
        if self.lane_run:
            # a new-i word's pair enters the lane in the slot after it, where a valid word is an error
            arriving, self.following = self.following, None
            if self.accepted():
                pin = self.pin_word
                if pin & gb_model.WORD_VALID:
                    if not self.pass_open or arriving is not None:
                        self.errors += 1
                    else:
                        pair = ((pin >> 13) & 0xFF, (pin >> 5) & 0xFF)
                        # time the pair from its transfer, as the testbench does, not from a later acceptance
                        self.taken.append(pair)
                        self.taken_cycles.append(self.pin_cycle)
                        if pin & gb_model.WORD_NEW_I:
                            self.following = pair
                        else:
                            arriving = pair
                if pin & gb_model.WORD_EOP:
                    pass_open = False
            leaving = self.pipe[-1]
            self.pipe = [arriving] + self.pipe[:-1]
            if leaving is not None:
                updates = leaving
            self.pin_ready_before = self.pin_ready
            self.pin_valid, self.pin_word, self.pin_ready = pair_valid, word, pair_ready
            self.pin_cycle = cycle
        else:
            # keep the pass open until the end-of-pass word leaves the pins, as its pair is still to be taken
            self.stalls += 1
            closing = self.accepted() and self.pin_word & gb_model.WORD_EOP

        free_before = self.buffer.free
        assert len(updates) <= free_before or all(u in self.buffer.live for u in updates), \
            f"tile {self.number}: allocation without a free entry"
        bank = (self.number + cycle + SCHEDULE_PHASE) % 4
        next_free = self.buffer.step(updates, bank, self.drain, bool(self.lane_run))
        self.pass_open = pass_open
        ran = self.lane_run
        self.lane_run = int(next_free > self.policy.stall_free)
        self.tile_ready = int(pass_open and not closing and self.room(next_free, updates, (bank + 1) % 4))

        # hold revision A's ready for one cycle after a stall
        rule = self.policy.ready_rule
        if self.revision == "A" and (rule == "every-stall" or (rule == "held-new-i" and held)):
            self.tile_ready &= ran

    def room(self, next_free, updates, next_bank):
        """Whether the pins can load in the next cycle and the one after, by the threshold or the next update."""
        policy = self.policy
        if not policy.ready_lookahead:
            threshold = READY_FREE[self.revision] if policy.ready_free is None else policy.ready_free
            return next_free > threshold

        # count the entries that the update reaching the buffer next will take
        coming = self.pipe[-1] if self.lane_run else None
        if coming is None:
            allocations = 0
        elif policy.ready_lookahead != "valid" and updates and updates[0] == coming[0]:
            allocations = 1
        else:
            allocations = 2

        # variant: count the eviction that an entry waiting for the next bank makes certain
        waiting = 0
        if policy.ready_lookahead == "group-eviction":
            waiting = self.buffer.waiting(next_bank)
        return next_free > policy.stall_free and next_free + waiting - allocations > policy.stall_free

    def empty(self):
        lane_empty = all(item is None for item in self.pipe)
        pin_pending = self.accepted() and self.pin_word & gb_model.WORD_VALID
        return lane_empty and not pin_pending and self.buffer.free == self.policy.depth


class Builder:
    """Pair-list source: always valid (A) or with a registered valid (B)."""

    def __init__(self, beats, revision):
        self.beats = beats
        self.revision = revision
        self.next = 0
        self.ready_before = 0

    def present(self):
        """(pair_valid, beat) at the pins in this cycle."""
        if self.revision == "A":
            have = self.next < len(self.beats)
        else:
            have = self.ready_before and self.next < len(self.beats)
        return int(have), self.beats[self.next] if have else 0

    def finish(self, pair_valid, pair_ready):
        if self.revision == "A":
            if pair_valid and pair_ready:
                self.next += 1
        elif pair_valid:
            self.next += 1
        self.ready_before = pair_ready


def builder_stream(pass_beats, revision, passes=3):
    """Beats of the builder: each pass, then the empty beats after its end."""
    stream = []
    for _ in range(passes):
        stream += pass_beats + [0] * EMPTY_AFTER_EOP[revision]
    return stream


def simulate(atoms_count, lanes, policy, revision, limit=200000):
    """Cycle-run one evaluation; return the figures and per-pass details."""
    pass_beats = gb_model.pass_beats(lanes)
    builder = Builder(builder_stream(pass_beats, revision), revision)
    tiles = [Tile(number, policy, revision) for number in range(4)]
    cycle = max(atoms_count, BANK_ROWS) + 1 + LOAD_TAIL
    passes = []
    for pass_number in (1, 2, 3):
        for tile in tiles:
            tile.taken, tile.taken_cycles = [], []
            tile.buffer.evictions = 0
        start_cycle = cycle
        drain_raised = drained_seen = None
        finish = None
        while finish is None:
            assert cycle - start_cycle < limit, (
                f"pass {pass_number} does not finish; pairs taken "
                f"{[len(tile.taken) for tile in tiles]} of {[len(pairs) for pairs in lanes]}")
            start = cycle == start_cycle
            pair_ready = int(all(tile.tile_ready for tile in tiles))
            pair_valid, beat = builder.present()
            closed = all(tile.eop_seen for tile in tiles) and not start
            drained = all(tile.drain and tile.empty() for tile in tiles)
            for tile in tiles:
                tile.step(cycle, pair_valid, beat, pair_ready, start)
            builder.finish(pair_valid, pair_ready)
            if closed and drain_raised is None:
                drain_raised = cycle + DRAIN_LATENCY
            if drain_raised is not None and cycle + 1 >= drain_raised:
                for tile in tiles:
                    tile.drain = True
            if drained and drained_seen is None:
                drained_seen = cycle + 1
                finish = drained_seen + BANK_PIPELINE
            cycle += 1
        for tile in tiles:
            tile.drain = False
        check_pass(tiles, lanes)
        rates = []
        for tile in tiles:
            if tile.taken_cycles:
                span = tile.taken_cycles[-1] - tile.taken_cycles[0] + 1
                rates.append(len(tile.taken) / span)
        passes.append({"pass": pass_number, "cycles": finish - start_cycle, "rates": rates,
                       "stalls": [tile.stalls for tile in tiles],
                       "peak": [tile.buffer.peak_used for tile in tiles]})
        for tile in tiles:
            tile.stalls = 0
            tile.buffer.peak_used = 0
        cycle = finish
        if pass_number == 1:
            cycle += atoms_count + RADIUS_DEPTH + BANK_PIPELINE
        elif pass_number == 2:
            cycle += 256 + CHAIN_DEPTH + BANK_PIPELINE
    cycle += UNLOAD_LATENCY + atoms_count + 1
    errors = sum(tile.errors for tile in tiles)
    assert errors == 0, f"{errors} protocol errors"
    rate = min(rate for entry in passes for rate in entry["rates"])
    return {"cycles": cycle, "rate": rate, "passes": passes}


def check_pass(tiles, lanes):
    """Check that every tile took its lane's pairs once each, in order."""
    for tile in tiles:
        expected = [(slot_i, slot_j) for slot_i, slot_j, _ in lanes[tile.number]]
        assert tile.taken == expected, (
            f"tile {tile.number}: took {len(tile.taken)} pairs of {len(expected)}, "
            f"lost or repeated pairs")


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the solvation cluster's lanes.")
    parser.add_argument("--case", default="bench", choices=list(CASES))
    parser.add_argument("--depths", default="8-16")
    parser.add_argument("--revisions", default="A,B")
    parser.add_argument("--seed", type=int, help="draw of the case's generator instead of its own")
    parser.add_argument("--lane-depth", type=int, default=LANE_DEPTH)
    parser.add_argument("--idle-limit", type=int, default=IDLE_LIMIT)
    parser.add_argument("--stall-free", type=int, default=STALL_FREE)
    parser.add_argument("--ready-free", type=int, help="ready threshold instead of the revision's")
    parser.add_argument("--ready-rule", choices=READY_RULES, default=READY_RULES[0],
                        help="revision A's ready after a stall: low for a cycle where the pins held a "
                             "new-i word (held-new-i), after every stall (every-stall), or never (with-run)")
    parser.add_argument("--ready-lookahead", choices=["valid", "group", "group-eviction"],
                        help="variant: ready from the entries that the next update can take")
    parser.add_argument("--evict-at-allocation", action="store_true",
                        help="variant: a second atom's new entry may leave in its own cycle")
    parser.add_argument("--idle-second", action="store_true",
                        help="variant: the second atom's new entry ages like any other")
    parser.add_argument("--hold-idle", action="store_true",
                        help="variant: hold the idle counts while the lane holds")
    parser.add_argument("--shuffled", action="store_true",
                        help="variant: bench with each group's second atoms in random order")
    args = parser.parse_args()

    builder, seed = CASES[args.case]
    rng = random.Random(seed if args.seed is None else args.seed)
    if args.shuffled:
        original = systems.nearest_pairs
        systems.nearest_pairs = lambda *a, **k: original(*a, **{**k, "shuffle": True})
    atoms, lanes = builder(rng)
    low, _, high = args.depths.partition("-")
    depths = range(int(low), int(high or low) + 1)
    print(f"case {args.case}: {len(atoms)} atoms, pairs per lane {[len(p) for p in lanes]}")
    print(f"{'rev':>3} {'depth':>5} {'pairs/cycle':>11} {'cycles':>7} {'pass cycles':>20} {'stalls':>24}")
    for revision in args.revisions.split(","):
        for depth in depths:
            policy = Policy(depth=depth, lane_depth=args.lane_depth, idle_limit=args.idle_limit,
                            commit_second=not args.idle_second, hold_idle=args.hold_idle,
                            stall_free=args.stall_free, ready_free=args.ready_free,
                            ready_rule=args.ready_rule,
                            ready_lookahead=args.ready_lookahead or "",
                            evict_at_allocation=args.evict_at_allocation)
            result = simulate(len(atoms), lanes, policy, revision)
            pass_cycles = "/".join(str(entry["cycles"]) for entry in result["passes"])
            stalls = "/".join(str(max(entry["stalls"])) for entry in result["passes"])
            print(f"{revision:>3} {depth:>5} {result['rate']:>11.3f} {result['cycles']:>7} "
                  f"{pass_cycles:>20} {stalls:>24}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
