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

# Revisions of the tile
REVISIONS = ("A", "B")
READY_FREE = {"A": 2, "B": 4}
IDLE_LIMIT = 2
STATUS_ERROR = 1 << 0
STATUS_OVERFLOW = 1 << 1
EVICTIONS_CLEAR = 1 << 0

# Tile registers
REG_STATUS = 0
REG_PAIRS = 1
REG_STALLS = 2
REG_EVICTIONS = 3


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
    overflow: list = field(default_factory=lambda: [False] * LANES)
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


# Acceptance rule and tile status

def beat_taken(revision, pin_valid, pin_ready, pin_ready_last):
    """Whether the beat in the pin registers is taken.

    Revision A takes it when valid and the returned ready were high in one
    cycle at the pins; revision B takes it when ready was high one cycle
    before the beat (pin_ready_last, loaded with the pin registers).
    """
    ready = pin_ready if revision == "A" else pin_ready_last
    return bool(pin_valid and ready)


class TileStatus:
    """Status register of one tile: the error bit, and in revision B the overflow bit.

    In revision B each of the buffer's four fields registers at the end of an
    add's cycle whether one of its adders overflowed, and the flag is set at
    the end of the next cycle from those registers. The field registers have
    no reset, so the flag's reset wins only in the cycle of the set.
    """

    def __init__(self, revision):
        assert revision in REVISIONS
        self.revision = revision
        self.error = False
        self.overflow = False
        self.field_overflow = False

    def step(self, error_set=False, add_overflow=False, write=None, reset=False):
        """One cycle of the tile's registers.

        add_overflow is an overflowing entry add in this cycle, write the
        (register, data) of a write that the registers take in this cycle, or
        None, and reset the tile's registered core reset in this cycle.
        """
        register, data = write if write is not None else (None, 0)
        set_overflow = self.field_overflow
        self.field_overflow = bool(add_overflow)
        if reset:
            self.error = False
            self.overflow = False
            return
        clear_error = register == REG_STATUS and data & STATUS_ERROR
        self.error = bool(error_set) or (self.error and not clear_error)
        if self.revision == "B":
            clear_overflow = register == REG_EVICTIONS and data & EVICTIONS_CLEAR
            self.overflow = set_overflow or (self.overflow and not clear_overflow)

    def read(self, pass_number=0, pass_open=False):
        """Value of the status register, as a read in the next cycle returns it."""
        value = int(self.error) | int(self.overflow) << 1
        return value | (pass_number & 3) << 2 | int(pass_open) << 4


# Combining-buffer overflow (revision B)

def add_overflows(augend, addend):
    """Whether a 32-bit add overflows: the operands have one sign and the sum the other."""
    total = ga.add32(augend, addend)
    sign_a, sign_b, sign_s = augend >> 31 & 1, addend >> 31 & 1, total >> 31 & 1
    return sign_a == sign_b and sign_s != sign_a


def lane_timeline(pairs, updates):
    """Buffer input of one lane, cycle by cycle, with the lane running and no gaps.

    A new-i word's pair reaches the buffer one cycle after its beat, in the empty
    slot that follows it, so each group starts with an empty cycle. Each entry is
    None or (slot_i, slot_j, update_i, update_j).
    """
    timeline = []
    previous = None
    for (slot_i, slot_j, _), (update_i, update_j) in zip(pairs, updates):
        if slot_i != previous:
            timeline.append(None)
        timeline.append((slot_i, slot_j, update_i, update_j))
        previous = slot_i
    return timeline


class BufferAdds:
    """Entry matching of one combining buffer, cycle by cycle, for its overflow terms.

    Entries follow the match and commit rules of the buffer: a hit adds into the
    live entry of its slot, a miss starts a new entry (a second atom's one step
    short of its idle limit), and a live entry without a hit for idle_limit
    cycles is committed and leaves the match set. Evictions only take entries
    that have already left it, so they do not enter. An update is looked up in
    the cycle in which it reaches the buffer and added in the next, so step()
    returns whether the add of the update of the previous cycle overflowed. A
    reset cycle keeps the add of the update before it and drops its own update
    and every entry.
    """

    def __init__(self, idle_limit=IDLE_LIMIT):
        self.idle_limit = idle_limit
        self.live = {}
        self.pending = []
        self.terms = []

    def step(self, update=None, reset=False):
        """One cycle; update is None or (slot_i, slot_j, update_i, update_j).

        terms then lists the adders of the returned add that overflowed, as
        (field, side) with side "i" or "j".
        """
        self.terms = self.pending
        add_overflow = bool(self.pending)
        self.pending = []
        if reset:
            self.live = {}
            return add_overflow
        touched = set()
        if update is not None:
            slot_i, slot_j, update_i, update_j = update
            for position, (slot, values) in enumerate(((slot_i, update_i), (slot_j, update_j))):
                entry = self.live.get(slot)
                if entry is None:
                    idle = self.idle_limit - 1 if position == 1 else 0
                    self.live[slot] = {"sums": list(values), "idle": idle}
                else:
                    for field_index in range(4):
                        if add_overflows(entry["sums"][field_index], values[field_index]):
                            self.pending.append((field_index, "ij"[position]))
                        entry["sums"][field_index] = ga.add32(entry["sums"][field_index], values[field_index])
                    entry["idle"] = 0
                touched.add(slot)
        for slot in [slot for slot in self.live if slot not in touched]:
            if self.live[slot]["idle"] >= self.idle_limit - 1:
                del self.live[slot]
            else:
                self.live[slot]["idle"] += 1
        return add_overflow


def add_cycles(timeline, idle_limit=IDLE_LIMIT):
    """Cycles of a timeline, counted from its first entry, whose buffer add overflows.

    The timeline must be one without stalls or drains: an update that the
    hardware receives after a stall, a builder gap or a drain may meet a
    different entry.
    """
    adds = BufferAdds(idle_limit)
    found = [cycle for cycle, update in enumerate(timeline) if adds.step(update)]
    if adds.step():
        found.append(len(timeline))
    return found


def buffer_overflow(timeline, idle_limit=IDLE_LIMIT):
    """Whether any entry add of the combining buffer overflows on a timeline."""
    return bool(add_cycles(timeline, idle_limit))


def flag_cycles(timeline, idle_limit=IDLE_LIMIT):
    """Overflow flag after each cycle of a timeline, from a clear flag, with no access or reset.

    Entry k is the flag that a STATUS read performed in cycle k + 1 returns.
    """
    adds = BufferAdds(idle_limit)
    status = TileStatus("B")
    flags = []
    for update in list(timeline) + [None, None]:
        status.step(add_overflow=adds.step(update))
        flags.append(status.overflow)
    return flags


# Evaluation

def pass_updates(pass_number, atoms, pairs, lane, words, descreen, kernel):
    """Updates (i, j) of one lane's pairs in one pass, fields out of the pass's mask as 0."""
    updates = []
    for slot_i, slot_j, sc in pairs:
        i, j = atom_index(lane, slot_i), atom_index(lane, slot_j)
        atom_i = (atoms[i].x, atoms[i].y, atoms[i].z, atoms[i].q, atoms[i].d)
        atom_j = (atoms[j].x, atoms[j].y, atoms[j].z, atoms[j].q, atoms[j].d)
        upd_i, upd_j, mask, _ = ga.pair_update(pass_number, atom_i, atom_j, words[i], words[j],
                                               sc, descreen, kernel)
        keep = [mask >> bit & 1 for bit in range(4)]
        updates.append((tuple(value if bit else 0 for value, bit in zip(upd_i, keep)),
                        tuple(value if bit else 0 for value, bit in zip(upd_j, keep))))
    return updates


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


def evaluate(atoms, lanes, descreen, kernel, radius, revision="A"):
    """Whole evaluation; results are the 128-bit beats without the energy beat.

    In revision B, overflow gives each tile's overflow bit at the end of the
    evaluation, with no clear in between. It holds only for directed cases whose
    lanes run without stalls or gaps (see buffer_overflow); results and energy
    are the same in both revisions.
    """
    assert 1 <= len(atoms) <= ATOMS_MAX
    assert revision in REVISIONS
    check_pairs(atoms, lanes)
    count = len(atoms)
    sums = [[0, 0, 0, 0] for _ in range(count)]
    out = Evaluation(results=[], energy=0)

    # flag the overflows of one pass's buffer adds
    def flag_overflows(pass_number):
        if revision == "A":
            return
        for lane, pairs in enumerate(lanes):
            updates = pass_updates(pass_number, atoms, pairs, lane, words, descreen, kernel)
            out.overflow[lane] |= buffer_overflow(lane_timeline(pairs, updates))

    # run pass 1
    words = [0] * count
    flag_overflows(1)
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
    flag_overflows(2)
    energy = ga.add32(energy, run_pass(2, atoms, lanes, words, descreen, kernel, sums))

    # form the chain factors
    for g in range(count):
        c = ga.chain_factor(ga.signed32(sums[g][3]), slopes[g])
        out.chain.append(c)
        words[g] = c & ga.MASK24

    # run pass 3
    flag_overflows(3)
    run_pass(3, atoms, lanes, words, descreen, kernel, sums)

    out.results = [row[0] | row[1] << 32 | row[2] << 64 | row[3] << 96 for row in sums]
    out.energy = energy
    return out


def result_beats(evaluation):
    """Result beats: one per atom, then the energy beat."""
    return evaluation.results + [evaluation.energy]
