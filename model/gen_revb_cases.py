#!/usr/bin/env python3
# Revision B test cases

import argparse
import pathlib
import random
import sys

import gb_arith as ga
import gb_model
import systems
from gb_model import Atom, SLOTS
from gen_cases import ION_MIX, write_hex
import tables

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIELDS = ("fx", "fy", "fz", "aux")
IDLE_LIMIT = 2

# Atoms: no descreening, so passes 1 and 3 give zero updates; every atom
# gets s = 65280 from the flat radius table, which puts m near its clamp.
# Force lanes take a lower charge so that no update wraps on its own.
CHARGE = 32767
FORCE_CHARGE = 11585
KAPPA = 255
RHO = 128
ORIGIN = (40 << 16, 40 << 16, 40 << 16)

# Tables: segment 0 (coincident atoms) carries a large value for aux, the
# other segments a large slope for the forces.
KERNEL_ZERO_C0 = (1 << 23) - 1
KERNEL_C0 = -(1 << 18)
KERNEL_C1 = (1 << 19) - 1
RADIUS_CORR = 1 << 15


def kernel_entries():
    return [ga.pack_entry(KERNEL_ZERO_C0, 0, 0)] + [ga.pack_entry(KERNEL_C0, KERNEL_C1, 0)] * 255


def descreen_entries():
    return [ga.pack_entry(1 << 20, 0, 0)] * 256


def radius_entries():
    return [ga.pack_radius_entry(RADIUS_CORR, 0)] * 256


def atom_at(offset, charge=FORCE_CHARGE):
    x, y, z = (c + o for c, o in zip(ORIGIN, offset))
    return Atom(x & ga.MASK24, y & ga.MASK24, z & ga.MASK24, charge, 0, RHO, KAPPA)


def lane_charge(field):
    return CHARGE if field == 3 else FORCE_CHARGE


def displacement(field, distance):
    """Offset along the field's axis; aux takes coincident atoms."""
    offset = [0, 0, 0]
    if field < 3:
        offset[field] = distance
    return offset


# Distance that gives a force update of about 2^31 / 3.5, so that the fourth hit overflows
def force_distance():
    wanted = (1 << 31) / 3.5
    low, high = 1, (1 << 17) - 1
    while low < high:
        middle = (low + high) // 2
        if pass2_update(middle, 16)[0] < wanted:
            low = middle + 1
        else:
            high = middle
    return low


def pass2_update(distance, sc, charge=FORCE_CHARGE):
    s = ga.sat_u(16, (RADIUS_CORR * KAPPA) >> 7)
    a = atom_at((distance, 0, 0), charge)
    b = atom_at((0, 0, 0), charge)
    upd_i, _, _, _ = ga.pair_update(2, (a.x, a.y, a.z, a.q, a.d), (b.x, b.y, b.z, b.q, b.d), s, s, sc,
                                    descreen_entries(), kernel_entries())
    return [ga.signed32(value) for value in upd_i]


def hits_to_overflow(field):
    """Hits of one group after which the field's sum has overflowed."""
    update = pass2_update(force_distance() if field < 3 else 0, 16, lane_charge(field))[3 if field == 3 else 0]
    return ((1 << 31) + update - 1) // update


# Case builders: each lane's atoms (slot order) and pairs

def group_case(field):
    """One group whose first atom's entry overflows in the field at its last hit."""
    hits = hits_to_overflow(field)
    charge = lane_charge(field)
    atoms = [atom_at(displacement(field, force_distance()), charge)]
    atoms += [atom_at((0, 0, 0), charge) for _ in range(hits)]
    pairs = [(0, j, 16) for j in range(1, hits + 1)]
    return atoms, pairs


def second_case(field):
    """A group on atom 0 one hit short of overflow, then a pair whose second atom is atom 0."""
    hits = hits_to_overflow(field) - 1
    charge = lane_charge(field)
    atoms = [atom_at(displacement(field, force_distance()), charge)]
    atoms += [atom_at((0, 0, 0), charge) for _ in range(hits + 1)]
    pairs = [(0, j, 16) for j in range(1, hits + 1)] + [(hits + 1, 0, 16)]
    return atoms, pairs


def episodes_case(count):
    """Groups of two pairs whose fx sum overflows at the second, once each."""
    distance = force_distance()
    atoms, pairs = [], []
    for _ in range(count):
        first = len(atoms)
        atoms += [atom_at((distance, 0, 0)), atom_at((0, 0, 0)), atom_at((0, 0, 0))]
        pairs += [(first, first + 1, EPISODE_SCALE), (first, first + 2, EPISODE_SCALE)]
    return atoms, pairs


def bank_stall(rng):
    """Groups whose second atoms all lie in one bank, so the buffer fills and pair_ready toggles."""
    regions, lanes = [], []
    for lane in range(4):
        atoms, _ = systems.cluster(rng, (30.0 + 40.0 * lane, 30.0, 30.0), 84, ION_MIX)
        pairs = []
        for first in range(4 * lane + 1, 4 * lane + 5):
            second = [j for j in range(SLOTS) if j % 4 == lane and j != first]
            pairs += [(first, j, 16) for j in rng.sample(second, 40)]
        regions.append(atoms)
        lanes.append(pairs)
    return regions, lanes


def build_lanes(name):
    if name == "bank_stall":
        regions, lanes = bank_stall(random.Random(BANK_STALL_SEED))
        return systems.place_regions(regions, 4 * SLOTS), lanes
    if name == "overflow_i":
        lanes = [group_case(field) for field in range(4)]
    elif name == "overflow_j":
        lanes = [second_case(field) for field in range(4)]
    elif name == "overflow_once":
        lanes = [episodes_case(EPISODES), ([], []), ([], []), ([], [])]
    else:
        sys.exit(f"unknown case {name}")
    regions = [region for region, _ in lanes]
    count = 3 * SLOTS + max(1, len(regions[3]))
    return systems.place_regions(regions, count), [pairs for _, pairs in lanes]


EPISODES = 16
EPISODE_GAP = 4
EPISODE_SCALE = 31
TAIL_BEATS = 64


def flag_beats(lanes, gap):
    """Pass beats with `gap` empty beats ahead of every group of lane 0, and a quiet tail.

    The tail lets every update reach the combining buffer before the pass
    closes, since the drain request commits every live entry.
    """
    words = [gb_model.lane_words(pairs) for pairs in lanes]
    spaced = []
    for word in words[0]:
        if word & gb_model.WORD_NEW_I:
            spaced += [0] * gap
        spaced.append(word)
    words[0] = spaced
    length = max(len(lane) for lane in words) + TAIL_BEATS
    beats = []
    for index in range(length):
        beat = 0
        for lane, lane_list in enumerate(words):
            word = lane_list[index] if index < len(lane_list) else 0
            if index == length - 1:
                word |= gb_model.WORD_EOP
            beat |= word << (24 * lane)
        beats.append(beat)
    return beats


# Combining buffer of one lane, for cases in which it never stalls
# Plays the buffer's rules over the pass's beats and returns the adders that
# overflow, as (cycle, field, side) with side "i" or "j" and the cycle counted
# from the beat at which the update reaches the buffer. A new-i word enters one
# cycle after its beat; with new_i_delay 0 it is taken at once, and a case is
# used only when both give the same answer.
def overflows(beats, lane, updates, new_i_delay):
    arrivals = {}
    number = 0
    for cycle, beat in enumerate(beats):
        word = beat >> (24 * lane) & 0xFFFFFF
        if word & gb_model.WORD_VALID:
            delay = new_i_delay if word & gb_model.WORD_NEW_I else 0
            assert cycle + delay not in arrivals, f"lane {lane}: two updates in cycle {cycle + delay}"
            upd_i, upd_j = updates[number]
            arrivals[cycle + delay] = (word >> 13 & 0xFF, word >> 5 & 0xFF, upd_i, upd_j)
            number += 1
    adds = gb_model.BufferAdds(IDLE_LIMIT)
    found = []
    for now in range(max(arrivals, default=0) + 2):
        if adds.step(arrivals.get(now)):
            found += [(now - 1, FIELDS[field], side) for field, side in adds.terms]
    return found


def flag_timing(beats, lanes, evaluation, atoms):
    """Lines on when each lane's flag is set, in cycles after the beat that reaches the buffer."""
    lines = []
    for lane in range(4):
        updates = lane_updates(atoms, lanes, evaluation, lane)
        for cycle, field, side in overflows(beats, lane, updates, 1):
            lines.append(f"lane {lane}: {field} through the {'first' if side == 'i' else 'second'} atom's "
                         f"adder, taken by the buffer {cycle} cycles after the pass's first beat reaches it; "
                         f"added in cycle {cycle + 1}, flag set at the end of cycle {cycle + 2}")
    return lines


def lane_updates(atoms, lanes, evaluation, lane):
    words = evaluation.s
    result = []
    for slot_i, slot_j, sc in lanes[lane]:
        i, j = gb_model.atom_index(lane, slot_i), gb_model.atom_index(lane, slot_j)
        a, b = atoms[i], atoms[j]
        upd_i, upd_j, _, _ = ga.pair_update(2, (a.x, a.y, a.z, a.q, a.d), (b.x, b.y, b.z, b.q, b.d),
                                            words[i], words[j], sc, descreen_entries(), kernel_entries())
        result.append((upd_i, upd_j))
    return result


def check_passes(atoms, lanes, evaluation, beats):
    """Passes 1 and 3 give no update; return each lane's pass-2 overflows."""
    for lane, pairs in enumerate(lanes):
        for slot_i, slot_j, sc in pairs:
            i, j = gb_model.atom_index(lane, slot_i), gb_model.atom_index(lane, slot_j)
            a, b = atoms[i], atoms[j]
            for number, word in ((1, 0), (3, evaluation.chain)):
                word_i = 0 if number == 1 else word[i] & ga.MASK24
                word_j = 0 if number == 1 else word[j] & ga.MASK24
                upd_i, upd_j, _, _ = ga.pair_update(number, (a.x, a.y, a.z, a.q, a.d),
                                                    (b.x, b.y, b.z, b.q, b.d), word_i, word_j, sc,
                                                    descreen_entries(), kernel_entries())
                assert upd_i == ga.ZERO_UPDATE and upd_j == ga.ZERO_UPDATE, f"pass {number} update in lane {lane}"
    found = []
    for lane in range(4):
        updates = lane_updates(atoms, lanes, evaluation, lane)
        late = overflows(beats, lane, updates, 1)
        early = overflows(beats, lane, updates, 0)
        assert [(f, s) for _, f, s in late] == [(f, s) for _, f, s in early], f"lane {lane}: timing decides"
        found.append([(f, s) for _, f, s in late])
    return found


BANK_STALL_SEED = 21

EXPECTED = {
    "bank_stall": None,
    "overflow_i": [[("fx", "i")], [("fy", "i")], [("fz", "i")], [("aux", "i")]],
    "overflow_j": [[("fx", "j")], [("fy", "j")], [("fz", "j")], [("aux", "j")]],
    "overflow_once": [[("fx", "i")] * EPISODES, [], [], []],
}


def write_case(name, out_dir, timing=False):
    atoms, lanes = build_lanes(name)
    if name == "bank_stall":
        descreen, kernel, radius = tables.descreen_table()[0], tables.kernel_table()[0], tables.radius_table()
        evaluation = gb_model.evaluate(atoms, lanes, descreen, kernel, radius)
        beats = gb_model.pass_beats(lanes)
        found = "not predicted, the lanes stall"
    else:
        descreen, kernel, radius = descreen_entries(), kernel_entries(), radius_entries()
        evaluation = gb_model.evaluate(atoms, lanes, descreen, kernel, radius)
        beats = flag_beats(lanes, EPISODE_GAP if name == "overflow_once" else 0)
        found = check_passes(atoms, lanes, evaluation, beats)
        if found != EXPECTED[name]:
            sys.exit(f"{name}: overflows {found}, wanted {EXPECTED[name]}")
    stream = gb_model.atom_stream(atoms, descreen, kernel, radius)
    results = gb_model.result_beats(evaluation)
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "atom_in.hex", [tlast << 128 | data for tlast, data in stream], 33)
    write_hex(folder / "pairs.hex", beats * 3, 24)
    write_hex(folder / "expected.hex", results, 32)
    meta = [len(stream), len(beats), len(beats), len(beats), len(results), len(atoms)]
    meta += [len(pairs) for pairs in lanes]
    write_hex(folder / "meta.hex", meta, 8)
    print(f"{name}: {len(atoms)} atoms, pairs per lane {[len(p) for p in lanes]}, "
          f"{len(beats)} beats per pass, overflows by lane {found}")
    if name != "bank_stall" and timing:
        for line in flag_timing(beats, lanes, evaluation, atoms):
            print("  " + line)


def main():
    parser = argparse.ArgumentParser(description="Write the revision B test cases of the solvation cluster.")
    parser.add_argument("names", nargs="*", default=list(EXPECTED), help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--timing", action="store_true", help="print the cycle of each overflowing add")
    args = parser.parse_args()
    for name in args.names:
        print(f"writing {name}", flush=True)
        write_case(name, args.out, args.timing)


if __name__ == "__main__":
    main()
