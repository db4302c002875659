# Solvation cluster reference model

from dataclasses import dataclass, field

import gb_arith as ga

ATOMS_MAX = 1024
LANES = 4
SLOTS = 256

FRAME_ATOMS = 1
FRAME_DESCREEN = 2
FRAME_KERNEL = 3
FRAME_RADIUS = 4

WORD_VALID = 1 << 23
WORD_NEW_I = 1 << 22
WORD_EOP = 1 << 21


@dataclass
class Atom:
    x: int
    y: int
    z: int
    q: int
    d: int
    rho: int
    kappa: int


@dataclass
class Evaluation:
    results: list
    energy: int
    sums_pass1: list = field(default_factory=list)
    s: list = field(default_factory=list)
    slope: list = field(default_factory=list)
    y: list = field(default_factory=list)
    chain: list = field(default_factory=list)


# Records and frames

def atom_record(atom, slope=0):
    """128-bit atom record (and atom beat, with slope 0)."""
    return ((atom.x & ga.MASK24) | (atom.y & ga.MASK24) << 24 | (atom.z & ga.MASK24) << 48
            | (atom.q & 0xFFFF) << 72 | (atom.d & 0xFFF) << 88 | (atom.rho & 0xFF) << 100
            | (atom.kappa & 0xFF) << 108 | (slope & 0xFFF) << 116)


def frame(kind, body, count=0):
    """Beats (tlast, tdata) of one frame: the header, then the body."""
    beats = [(0, kind << 124 | count)]
    beats += [(int(index == len(body) - 1), data) for index, data in enumerate(body)]
    return beats


def atom_stream(atoms, descreen, kernel, radius):
    """Atom-stream beats: the three table frames, then the atom frame."""
    beats = frame(FRAME_DESCREEN, list(descreen))
    beats += frame(FRAME_KERNEL, list(kernel))
    beats += frame(FRAME_RADIUS, list(radius))
    beats += frame(FRAME_ATOMS, [atom_record(atom) for atom in atoms], len(atoms))
    return beats


# Pair list

def lane_words(pairs):
    """Lane words of one lane's pairs, with the empty slot after each new i."""
    words = []
    previous = None
    for slot_i, slot_j, sc in pairs:
        word = WORD_VALID | slot_i << 13 | slot_j << 5 | sc
        if slot_i != previous:
            words += [word | WORD_NEW_I, 0]
        else:
            words.append(word)
        previous = slot_i
    return words


def pass_beats(lanes):
    """Pair-list beats of one pass; eop is set on the last beat."""
    words = [lane_words(pairs) for pairs in lanes]
    length = max(1, max(len(lane) for lane in words))
    beats = []
    for index in range(length):
        beat = 0
        for lane, lane_list in enumerate(words):
            word = lane_list[index] if index < len(lane_list) else 0
            if index == length - 1:
                word |= WORD_EOP
            beat |= word << (24 * lane)
        beats.append(beat)
    return beats


def atom_index(lane, slot):
    """Atom number of a lane's slot."""
    return SLOTS * lane + slot


# Evaluation

def run_pass(pass_number, atoms, lanes, words, descreen, kernel, sums):
    """Add one pass's updates into the sums; return the pass's energy."""
    energy = 0
    for lane, pairs in enumerate(lanes):
        for slot_i, slot_j, sc in pairs:
            i, j = atom_index(lane, slot_i), atom_index(lane, slot_j)
            atom_i = (atoms[i].x, atoms[i].y, atoms[i].z, atoms[i].q, atoms[i].d)
            atom_j = (atoms[j].x, atoms[j].y, atoms[j].z, atoms[j].q, atoms[j].d)
            upd_i, upd_j, mask, e = ga.pair_update(pass_number, atom_i, atom_j, words[i], words[j],
                                                   sc, descreen, kernel)
            for bit in range(4):
                if mask >> bit & 1:
                    sums[i][bit] = ga.add32(sums[i][bit], upd_i[bit])
                    sums[j][bit] = ga.add32(sums[j][bit], upd_j[bit])
            energy = ga.add32(energy, e)
    return energy


def check_pairs(atoms, lanes):
    """Reject pair lists that the cluster would treat as protocol errors."""
    for lane, pairs in enumerate(lanes):
        for slot_i, slot_j, sc in pairs:
            assert slot_i != slot_j, f"lane {lane}: pair ({slot_i}, {slot_i})"
            assert atom_index(lane, max(slot_i, slot_j)) < len(atoms), f"lane {lane}: slot beyond count"
            assert 0 <= sc < 32


def evaluate(atoms, lanes, descreen, kernel, radius):
    """Whole evaluation; results are the 128-bit beats without the energy beat."""
    assert 1 <= len(atoms) <= ATOMS_MAX
    check_pairs(atoms, lanes)
    count = len(atoms)
    sums = [[0, 0, 0, 0] for _ in range(count)]
    out = Evaluation(results=[], energy=0)

    # run pass 1
    words = [0] * count
    energy = run_pass(1, atoms, lanes, words, descreen, kernel, sums)
    assert energy == 0
    out.sums_pass1 = [row[3] for row in sums]

    # map the radii and add the self terms
    slopes = [0] * count
    for g, atom in enumerate(atoms):
        total = ga.signed32(sums[g][3])
        s, slope, eself, aux = ga.radius_map_table(total, atom.q, atom.rho, atom.kappa, radius)
        out.y.append(ga.radius_index(total, atom.rho))
        out.s.append(s)
        out.slope.append(slope)
        slopes[g] = slope
        words[g] = s
        energy = ga.add32(energy, eself)
        sums[g] = [0, 0, 0, aux]

    # run pass 2
    energy = ga.add32(energy, run_pass(2, atoms, lanes, words, descreen, kernel, sums))

    # form the chain factors
    for g in range(count):
        c = ga.chain_factor(ga.signed32(sums[g][3]), slopes[g])
        out.chain.append(c)
        words[g] = c & ga.MASK24

    # run pass 3
    run_pass(3, atoms, lanes, words, descreen, kernel, sums)

    out.results = [row[0] | row[1] << 32 | row[2] << 64 | row[3] << 96 for row in sums]
    out.energy = energy
    return out


def result_beats(evaluation):
    """Result beats: one per atom, then the energy beat."""
    return evaluation.results + [evaluation.energy]
