#!/usr/bin/env python3
# Test case generator

import argparse
import pathlib
import random
import sys

import gb_arith as ga
import gb_model
import systems
import tables
from gb_model import SLOTS

ROOT = pathlib.Path(__file__).resolve().parent.parent
NM = systems.NM
ION_MIX = ["NA", "NA", "CL", "CL"]


# Case builders

def bench(rng):
    regions, lanes = [], []
    for lane in range(4):
        center = (20.0 + 40.0 * lane, 30.0, 40.0) if lane != 3 else (0.0, 255.5, 128.0)
        atoms, molecules = systems.cluster(rng, center, 84, ION_MIX)
        regions.append(atoms)
        lanes.append(systems.nearest_pairs(atoms, molecules, 8192, rng))
    return systems.place_regions(regions, 1024), lanes


def small(rng):
    regions, lanes = [], []
    for lane in range(4):
        atoms, molecules = systems.cluster(rng, (10.0 + 10.0 * lane, 10.0, 10.0), 5, [ION_MIX[lane]])
        regions.append(atoms)
        lanes.append(systems.nearest_pairs(atoms, molecules, 100, rng))
    return systems.place_regions(regions, 3 * SLOTS + 16), lanes


def types(rng):
    atoms = [systems.make_atom("H", (5.0, 5.0, 5.0)), systems.make_atom("O", (50.0, 5.0, 5.0))]
    return atoms, [[], [], [], []]


def ion(rng):
    return [systems.make_atom("NA", (7.0, 9.0, 11.0))], [[], [], [], []]


def stall(rng):
    crowd, molecules = systems.cluster(rng, (30.0, 30.0, 30.0), 84, ION_MIX)
    second = list(range(1, SLOTS))
    rng.shuffle(second)
    lane0 = [(0, j, 8 if molecules[0] == molecules[j] else 16) for j in second]
    for i in (17, 90, 201):
        partners = rng.sample(range(i + 1, SLOTS), 12)
        lane0 += [(i, j, 16) for j in partners]
    regions, lanes = [crowd], [lane0]
    for lane in range(1, 4):
        atoms, molecules = systems.cluster(rng, (80.0 + 20.0 * lane, 30.0, 30.0), 2, [ION_MIX[lane]])
        regions.append(atoms)
        lanes.append(systems.nearest_pairs(atoms, molecules, 10, rng))
    return systems.place_regions(regions, 3 * SLOTS + len(regions[3])), lanes


# Offsets (LSB) of the edge pairs: in range, then just out
EDGE_OFFSETS = [
    ((1 << 17) - 1, 0, 0), (1 << 17, 0, 0),
    (0, -(1 << 17) + 1, 0), (0, -(1 << 17), 0),
    (0, 0, 92000), (92681, 92681, 0),
    (92680, 92680, 0), (75000, 75000, 75000),
    (75700, 75700, 75700), (-(1 << 23), 0, 0),
]


def cutoff(rng):
    regions, lanes = [], []
    for lane in range(4):
        atoms, pairs = [], []
        corner = [(-1, 1, 0), (0, 0, 0), (1, 0, -1), (0, 1, 1)][lane]
        base = [(c * 256.0 + 0.3) % 256.0 for c in corner]
        for number, offset in enumerate(EDGE_OFFSETS):
            origin = [(b + 0.7 * number) % 256.0 for b in base]
            first = systems.make_atom("O", origin)
            point = [o + d / NM for o, d in zip(origin, offset)]
            atoms += [first, systems.make_atom("H", point)]
            pairs.append((len(atoms) - 2, len(atoms) - 1, 16))
        # add a box across the periodic corner, about 4.5 nm wide
        start = len(atoms)
        for _ in range(44):
            point = [(rng.uniform(-2.25, 2.25)) % 256.0 for _ in range(3)]
            atoms.append(systems.make_atom(rng.choice(["O", "H", "NA", "CL"]), point))
        chosen = sorted(rng.sample([(i, j) for i in range(start, len(atoms))
                                    for j in range(i + 1, len(atoms))], 120))
        pairs += [(i, j, rng.choice([8, 12, 16, 20, 31])) for i, j in chosen]
        pairs.sort(key=lambda pair: pair[0])
        regions.append(atoms)
        lanes.append(pairs)
    return systems.place_regions(regions, 3 * SLOTS + len(regions[3])), lanes


# Slots and gaps of the combining case
FILLERS_PER_BANK = 12
FIRST_HEAD = 64
ROUNDS = 16
COMBINE_ATOMS = FIRST_HEAD + 5 * ROUNDS
QUIET_BEATS = 56
TAIL_BEATS = 100


def combine_fillers(bank, start, count):
    """Slots of count fillers of one bank, in ascending order."""
    return sorted(4 * ((start + n) % FILLERS_PER_BANK) + bank for n in range(count))


def combine_entries(lane):
    """One lane's pairs and empty slots (None), in rounds of three episodes.

    No episode can use more than 13 entries of the combining buffer, and each
    but the first starts after a quiet gap in which the buffer empties.
    """
    entries = []
    for turn in range(ROUNDS):
        first, probe, second, restart, back = range(FIRST_HEAD + 5 * turn, FIRST_HEAD + 5 * turn + 5)
        bank = (turn + lane) % 4
        chain = combine_fillers(bank, 5 * turn, 6 + turn % 5)
        again = combine_fillers((bank + 1) % 4, 7 * turn, 3 + turn % 7)
        extra = combine_fillers((bank + 3) % 4, 3 * turn, 2)
        episodes = [
            combine_group(first, chain) + combine_group(probe, [first]) + combine_group(second, [probe]),
            combine_group(restart, again) + [None, None, (restart, extra[0], 16), None, (restart, extra[1], 16)],
            combine_group(back, [probe, second, restart]),
        ]
        for number, episode in enumerate(episodes):
            if entries:
                entries += [None] * (QUIET_BEATS + (3 * turn + number + lane) % 4)
            entries += episode
    return entries + [None] * TAIL_BEATS


def combine_group(slot_i, second):
    """A group's pairs, with the empty slot after its first word."""
    group = []
    for index, slot_j in enumerate(second):
        group.append((slot_i, slot_j, 12 + 4 * ((slot_i + slot_j) % 3)))
        if index == 0:
            group.append(None)
    return group


def combine(rng):
    """Atoms of a dense box in each region and the pairs of the episodes."""
    regions, lanes = [], []
    for lane in range(4):
        center = (20.0 + 40.0 * lane, 60.0, 70.0)
        kinds = rng.choices(["H", "O", "NA", "CL"], weights=[4, 3, 1, 1], k=COMBINE_ATOMS)
        regions.append([systems.make_atom(kind, [c + rng.uniform(-0.5, 0.5) for c in center])
                        for kind in kinds])
        lanes.append([entry for entry in combine_entries(lane) if entry])
    return systems.place_regions(regions, 3 * SLOTS + COMBINE_ATOMS), lanes


def combine_beats(lanes):
    """Pass beats of the episodes, with their empty slots and quiet gaps."""
    words = []
    for lane, pairs in enumerate(lanes):
        entries = combine_entries(lane)
        assert [entry for entry in entries if entry] == pairs
        lane_list, previous = [], None
        for entry in entries:
            if entry is None:
                lane_list.append(0)
                continue
            slot_i, slot_j, sc = entry
            word = gb_model.WORD_VALID | slot_i << 13 | slot_j << 5 | sc
            lane_list.append(word | (gb_model.WORD_NEW_I if slot_i != previous else 0))
            previous = slot_i
        words.append(lane_list)
    length = max(len(lane_list) for lane_list in words)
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


# Rounds and tail of the drain case
DRAIN_ROUNDS = 12
DRAIN_CHAIN = 10
DRAIN_FIRST = 64
DRAIN_TAIL_CHAIN = 11
DRAIN_TAIL_PAIRS = 4
DRAIN_ATOMS = DRAIN_FIRST + 2 * DRAIN_ROUNDS + 2


def drain_entries(lane):
    """One lane's rounds, padded to a common length, then the tail group.

    Each round is a group A of ten second atoms of one bank, which leave one
    in four cycles, and right after it a group B of five pairs, whose first
    atom then takes an entry high in the buffer (entry 9 in several rounds of
    every lane, whatever the schedule's phase) with no stall. Between rounds
    the buffer empties. The tail is the same in every lane, so the four
    tiles meet it at the four phases of the schedule. It fills the buffer to
    about eleven entries, and its last group's pairs, two slots apart, reach
    the buffer after the drain request, so that each takes a new entry for
    its first atom, entry 11 among them in two of the four phases.
    """
    body = []
    for turn in range(DRAIN_ROUNDS):
        first, second = DRAIN_FIRST + 2 * turn, DRAIN_FIRST + 2 * turn + 1
        bank = (turn + lane) % 4
        chain = sorted(4 * ((3 * turn + n) % 16) + bank for n in range(DRAIN_CHAIN))
        after = sorted(4 * ((5 * turn + n) % 16) + (bank + 2) % 4 for n in range(5))
        if body:
            body += [None] * (QUIET_BEATS + (turn + lane) % 4)
        body += combine_group(first, chain) + combine_group(second, after)
    return body


def drain_tail():
    """The tail: a group of eleven second atoms of bank 0, then a group of four
    pairs of bank 2 two slots apart, the same in every lane."""
    first = DRAIN_FIRST + 2 * DRAIN_ROUNDS
    chain = [4 * n for n in range(DRAIN_TAIL_CHAIN)]
    tail = combine_group(first, chain)
    for n in range(DRAIN_TAIL_PAIRS):
        if n:
            tail.append(None)
        tail.append((first + 1, 4 * (8 + n) + 2, 16))
        if n == 0:
            tail.append(None)
    return tail


def drain_lists():
    bodies = [drain_entries(lane) for lane in range(4)]
    length = max(len(body) for body in bodies) + QUIET_BEATS
    tail = drain_tail()
    return [body + [None] * (length - len(body)) + tail for body in bodies]


def drain(rng):
    """Atoms of a dense box in each region and the pairs of the rounds and the tail."""
    regions, lanes = [], []
    for lane, entries in enumerate(drain_lists()):
        center = (20.0 + 40.0 * lane, 60.0, 110.0)
        kinds = rng.choices(["H", "O", "NA", "CL"], weights=[4, 3, 1, 1], k=DRAIN_ATOMS)
        regions.append([systems.make_atom(kind, [c + rng.uniform(-0.5, 0.5) for c in center])
                        for kind in kinds])
        lanes.append([entry for entry in entries if entry])
    return systems.place_regions(regions, 3 * SLOTS + DRAIN_ATOMS), lanes


def drain_beats(lanes):
    """Pass beats of the rounds and the tail, with their empty slots."""
    return entry_beats(drain_lists(), lanes)


def entry_beats(entry_lists, lanes):
    """Pass beats of lanes given as pairs and empty slots (None)."""
    words = []
    for entries, pairs in zip(entry_lists, lanes):
        assert [entry for entry in entries if entry] == pairs
        lane_list, previous = [], None
        for entry in entries:
            if entry is None:
                lane_list.append(0)
                continue
            slot_i, slot_j, sc = entry
            word = gb_model.WORD_VALID | slot_i << 13 | slot_j << 5 | sc
            lane_list.append(word | (gb_model.WORD_NEW_I if slot_i != previous else 0))
            previous = slot_i
        words.append(lane_list)
    length = max(len(lane_list) for lane_list in words)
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


def signs(rng):
    """The small case's atoms and pairs, read through the signed tables."""
    return small(rng)


# Charges of the clamp case, in LSB of 2^-12 e
CHARGE_MAX = (1 << 15) - 1
CHARGE_MIN = -(1 << 15)
CLAMP_IONS = 6
CLAMP_PARTNERS = 12
CLAMP_SPREAD_NM = 0.6
FACTOR_MAX = (1 << 23) - 1


def clamp_groups(rng):
    """Six ions, each with partners of charge -8 e within 0.6 nm, 10 nm apart."""
    atoms, pairs = [], []
    for number in range(CLAMP_IONS):
        center = (30.0 + 10.0 * number, 30.0, 30.0)
        hub = len(atoms)
        atoms.append(systems.make_atom("NA", center))
        for _ in range(CLAMP_PARTNERS):
            point = [c + rng.uniform(-CLAMP_SPREAD_NM, CLAMP_SPREAD_NM) for c in center]
            atoms.append(systems.make_atom("CL", point))
            atoms[-1].q = CHARGE_MIN
            pairs.append((hub, len(atoms) - 1, 16))
    return atoms, pairs


def clamp(rng):
    """Chain factors above and below the clamp, and four just under it.

    Ion 0 has the largest charge and clamps high, ion 1 the smallest and
    clamps low. For each of ions 2 to 5, one in each bank of the chain
    factor, the ion's charge and then the charge of its first partner are
    searched so that its c lies between 2^23 - 64 and 2^23 - 48, which only
    an exact comparison against 2^23 - 1 keeps unclamped.
    """
    atoms, pairs = clamp_groups(rng)
    group = CLAMP_PARTNERS + 1
    atoms[0].q = CHARGE_MAX
    atoms[group].q = CHARGE_MIN
    lanes = [pairs, [], [], []]
    descreen, _ = tables.descreen_table()
    kernel, _ = tables.kernel_table()
    radius = tables.radius_table()

    def factor(probe, charge, partner_charge):
        atoms[probe].q = charge
        atoms[probe + 1].q = partner_charge
        return gb_model.evaluate(atoms, lanes, descreen, kernel, radius).chain[probe]

    for number in range(2, CLAMP_IONS):
        probe = number * group

        # find the lowest ion charge that reaches the window, then lower c by the partner
        low, high = 0, CHARGE_MAX
        while high - low > 1:
            middle = (low + high) // 2
            if factor(probe, middle, CHARGE_MIN) >= FACTOR_MAX - 63:
                high = middle
            else:
                low = middle
        value = None
        for charge in range(high, CHARGE_MAX + 1):
            for partner_charge in range(CHARGE_MIN, 0):
                value = factor(probe, charge, partner_charge)
                if value <= FACTOR_MAX - 48:
                    break
            if value >= FACTOR_MAX - 63:
                high = charge
                break
        assert FACTOR_MAX - 63 <= value <= FACTOR_MAX - 48, f"clamp: ion {number} reaches c = {value}"
        print(f"clamp: ion {number} (bank {probe % 4}) charge {high}, partner {partner_charge}, c {value}")
    chain = gb_model.evaluate(atoms, lanes, descreen, kernel, radius).chain
    assert chain[0] == FACTOR_MAX and chain[group] == -FACTOR_MAX - 1, "clamp: ions 0 and 1 not clamped"
    return systems.place_regions([atoms], len(atoms)), lanes


def alternate_signs(entries):
    """Table entries with every odd segment negated."""
    flipped = []
    for segment, entry in enumerate(entries):
        c0, c1, c2 = ga.split_entry(entry)
        flipped.append(ga.pack_entry(-c0, -c1, -c2) if segment % 2 else entry)
    return flipped


CASES = {
    "bench": (bench, 11),
    "small": (small, 12),
    "types": (types, 13),
    "ion": (ion, 14),
    "stall": (stall, 15),
    "cutoff": (cutoff, 16),
    "combine": (combine, 17),
    "signs": (signs, 12),
    "clamp": (clamp, 18),
    "drain": (drain, 19),
}

# Cases with their own beats or tables
BEATS = {"combine": combine_beats, "drain": drain_beats}
TABLES = {"signs": alternate_signs}


# Checks and statistics

def saturations(atoms, lanes, evaluation):
    """Count clamped intermediate values of an evaluation."""
    counts = {"y": 0, "s": 0, "slope": 0, "c": 0, "m": 0, "u": 0, "out_of_range": 0}
    counts["y"] = sum(y >= ga.MASK24 for y in evaluation.y)
    counts["s"] = sum(s >= 0xFFFF for s in evaluation.s)
    counts["slope"] = sum(abs(slope) >= 2047 for slope in evaluation.slope)
    counts["c"] = sum(abs(c) >= (1 << 23) - 1 for c in evaluation.chain)
    for lane, pairs in enumerate(lanes):
        for slot_i, slot_j, _ in pairs:
            i, j = gb_model.atom_index(lane, slot_i), gb_model.atom_index(lane, slot_j)
            a, b = atoms[i], atoms[j]
            _, _, _, in_range, _, r2q = ga.geometry(a.x, a.y, a.z, b.x, b.y, b.z)
            if not in_range:
                counts["out_of_range"] += 1
                continue
            w, m, u = ga.pass2_weights(evaluation.s[i], evaluation.s[j], r2q)
            counts["m"] += m == ga.MASK24
            counts["u"] += u == ga.MASK24
    return counts


def check_regions(atoms, lanes):
    """Check that every pair lies in its lane's region and appears once."""
    for lane, pairs in enumerate(lanes):
        seen = set()
        for slot_i, slot_j, _ in pairs:
            key = (min(slot_i, slot_j), max(slot_i, slot_j))
            assert key not in seen, f"lane {lane}: pair {key} twice"
            seen.add(key)
        groups = [slot_i for slot_i, _, _ in pairs]
        firsts = [group for index, group in enumerate(groups) if index == 0 or groups[index - 1] != group]
        assert len(firsts) == len(set(firsts)), f"lane {lane}: first atoms not grouped"


# Output

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def build(name):
    builder, seed = CASES[name]
    atoms, lanes = builder(random.Random(seed))
    check_regions(atoms, lanes)
    descreen, _ = tables.descreen_table()
    kernel, _ = tables.kernel_table()
    radius = tables.radius_table()
    if name in TABLES:
        descreen, kernel = TABLES[name](descreen), TABLES[name](kernel)
    evaluation = gb_model.evaluate(atoms, lanes, descreen, kernel, radius)
    stream = gb_model.atom_stream(atoms, descreen, kernel, radius)
    beats = BEATS.get(name, gb_model.pass_beats)(lanes)
    results = gb_model.result_beats(evaluation)
    return atoms, lanes, evaluation, stream, beats, results


def write_case(name, out_dir):
    atoms, lanes, evaluation, stream, beats, results = build(name)
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "atom_in.hex", [tlast << 128 | data for tlast, data in stream], 33)
    write_hex(folder / "pairs.hex", beats * 3, 24)
    write_hex(folder / "expected.hex", results, 32)
    meta = [len(stream), len(beats), len(beats), len(beats), len(results), len(atoms)]
    meta += [len(pairs) for pairs in lanes]
    write_hex(folder / "meta.hex", meta, 8)
    counts = saturations(atoms, lanes, evaluation)
    print(f"{name}: {len(atoms)} atoms, pairs per lane {[len(p) for p in lanes]}, "
          f"{len(beats)} beats per pass, energy {ga.signed32(evaluation.energy)}")
    print(f"{name}: clamped {counts}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the solvation cluster.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.names:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        print(f"writing {name}", flush=True)
        write_case(name, args.out)


if __name__ == "__main__":
    main()
