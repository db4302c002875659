#!/usr/bin/env python3
# Slot stall case

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gb_model  # noqa: E402
import systems  # noqa: E402
import tables  # noqa: E402
from gen_cases import ION_MIX, check_regions, write_hex  # noqa: E402

NAME = "slot_stall"
SEED = 22
NEAREST = 4
GAP_SHARE = 0.25


def slot_stall(rng):
    """One-pair groups in lane 0: first atoms outside bank 0, second atoms in bank 0."""
    atoms, molecules = systems.cluster(rng, (30.0, 30.0, 30.0), 84, ION_MIX)
    second = [j for j in range(len(atoms)) if j % 4 == 0]
    pairs = []
    for i in range(len(atoms)):
        if i % 4 == 0:
            continue
        near = sorted(second, key=lambda j: systems.distance2(atoms[i], atoms[j]))[:NEAREST]
        j = rng.choice(near)
        pairs.append((i, j, 8 if molecules[i] == molecules[j] else 16))
    return systems.place_regions([atoms], len(atoms)), [pairs, [], [], []]


def slot_beats(pairs, rng):
    """Lane 0's beats: each word, its empty slot and at times one more empty beat.

    A lane stalls when a pair's entries reach the buffer, a fixed number of
    beats behind the pins. With one empty beat after every word, a tile whose
    ready rises together with its lane would see every stall begin at the
    same phase of word and slot. The extra beats move that phase.
    """
    beats = []
    for word in gb_model.lane_words(pairs):
        beats.append(word)
        if not word and rng.random() < GAP_SHARE:
            beats.append(0)
    beats[-1] |= sum(gb_model.WORD_EOP << (24 * lane) for lane in range(4))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Write the slot_stall test case of the solvation cluster.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    # Build the atoms and the pair list
    print(f"writing {NAME}", flush=True)
    rng = random.Random(SEED)
    atoms, lanes = slot_stall(rng)
    check_regions(atoms, lanes)
    beats = slot_beats(lanes[0], rng)
    valid = [beat for beat in beats if beat & gb_model.WORD_VALID]
    if len(valid) != len(lanes[0]) or not all(beat & gb_model.WORD_NEW_I for beat in valid):
        sys.exit(f"{NAME}: a lane word without new_i")

    # Evaluate with the model's tables
    descreen, kernel, radius = tables.descreen_table()[0], tables.kernel_table()[0], tables.radius_table()
    evaluation = gb_model.evaluate(atoms, lanes, descreen, kernel, radius)
    stream = gb_model.atom_stream(atoms, descreen, kernel, radius)
    results = gb_model.result_beats(evaluation)

    # Write the four files
    folder = args.out / NAME
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "atom_in.hex", [tlast << 128 | data for tlast, data in stream], 33)
    write_hex(folder / "pairs.hex", beats * 3, 24)
    write_hex(folder / "expected.hex", results, 32)
    meta = [len(stream), len(beats), len(beats), len(beats), len(results), len(atoms)]
    meta += [len(pairs) for pairs in lanes]
    write_hex(folder / "meta.hex", meta, 8)
    zero = sum(result == 0 for result in evaluation.results)
    print(f"{NAME}: {len(atoms)} atoms, pairs per lane {[len(p) for p in lanes]}, {len(beats)} beats per pass, "
          f"{zero} atoms with an all-zero result")


if __name__ == "__main__":
    main()
