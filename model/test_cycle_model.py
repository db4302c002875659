# Cycle model and cell-list tests

import random

import pytest

import cycle_model
import gb_model as gm
import systems
from gen_cases import CASES, bench
from pair_rate import SETTINGS, cells

CORNER = (10.0, 20.0, 30.0)


def short_groups(rng):
    """One lane of groups of one to three pairs, first atoms from slot 64 and second atoms below it."""
    lane, first = [], 64
    while len(lane) < 120:
        seconds = sorted(rng.sample(range(64), rng.choice([1, 2, 3])))
        lane += [(first, second, 16) for second in seconds]
        first += 1
    atoms = [systems.make_atom("O", (30.0 + 0.3 * (n % 5), 30.0 + 0.3 * (n // 5 % 5), 30.0 + 0.3 * (n // 25)))
             for n in range(first)]
    return systems.place_regions([atoms], first), [lane, [], [], []]


DIRECTED = {"short_groups": (short_groups, 7)}


def case(name):
    builder, seed = {**CASES, **DIRECTED}[name]
    return builder(random.Random(seed))


def test_cell_region_slots_follow_the_cells():
    atoms, _ = systems.cell_region(random.Random(5), CORNER)
    assert len(atoms) == gm.SLOTS
    positions = [[value / systems.NM - c for value, c in zip((atom.x, atom.y, atom.z), CORNER)] for atom in atoms]
    assert all(0.0 <= p <= 3.0 for position in positions for p in position)

    # number the cells of 0.75 nm with x slowest and z fastest
    cells_of_slots = [tuple(min(3, int(p / 0.75)) for p in position) for position in positions]
    assert cells_of_slots == sorted(cells_of_slots)
    assert len(set(cells_of_slots)) > 48


def test_cell_region_pairs_follow_the_builder_rules():
    atoms, pairs = systems.cell_region(random.Random(6), CORNER)
    assert len(pairs) == 8192
    assert len({(i, j) for i, j, _ in pairs}) == 8192
    assert all(i < j and scale == 16 for i, j, scale in pairs)

    # check that groups are contiguous, in ascending first atom, with ascending second atoms
    firsts = [i for index, (i, _, _) in enumerate(pairs) if index == 0 or pairs[index - 1][0] != i]
    assert firsts == sorted(set(firsts))
    for (i, j, _), (i_next, j_next, _) in zip(pairs, pairs[1:]):
        assert i != i_next or j < j_next

    # check that the chosen pairs are the closest ones
    chosen = {(i, j) for i, j, _ in pairs}
    longest = max(systems.distance2(atoms[i], atoms[j]) for i, j in chosen)
    shortest_left = min(systems.distance2(atoms[i], atoms[j]) for i in range(len(atoms))
                        for j in range(i + 1, len(atoms)) if (i, j) not in chosen)
    assert longest <= shortest_left


def test_cells_repeat_for_a_seed_and_differ_between_seeds():
    first_atoms, first_lanes = cells(random.Random(3))
    again_atoms, again_lanes = cells(random.Random(3))
    other_atoms, _ = cells(random.Random(4))
    assert first_atoms == again_atoms and first_lanes == again_lanes
    assert first_atoms != other_atoms
    assert [len(pairs) for pairs in first_lanes] == [8192] * 4
    assert len(first_atoms) == 1024


@pytest.mark.parametrize("revision, settings, cycles, rate", [
    ("A", {}, 31405, 0.8838),
    ("A", {"ready_rule": "every-stall"}, 32453, 0.8485),
    ("A", {"ready_rule": "with-run"}, 31549, 0.8793),
    ("B", {}, 33911, 0.8097),
])
def test_bench_gives_the_testbench_figures(revision, settings, cycles, rate):
    atoms, lanes = case("bench")
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    assert result["cycles"] == cycles
    assert round(result["rate"], 4) == rate


# The testbench's figures of four draws, as in the run record Pair rate over workload draws
@pytest.mark.parametrize("builder, seed, revision, settings, cycles, rate", [
    (bench, 16, "A", {}, 32211, 0.8598),
    (cells, 130, "A", {}, 34376, 0.8009),
    (cells, 15, "A", {"ready_rule": "every-stall"}, 33418, 0.8146),
    (cells, 14, "B", {}, 34849, 0.7835),
])
def test_draws_give_the_testbench_figures(builder, seed, revision, settings, cycles, rate):
    atoms, lanes = builder(random.Random(seed))
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    assert (result["cycles"], round(result["rate"], 4)) == (cycles, rate)


# No stall of the stall case holds a new-i word in the pins, while the short groups' stalls do.
# The figures of revision A's rule are the testbench's (+test=workload +case=NAME).
@pytest.mark.parametrize("name, rule, cycles, rate", [
    ("stall", "held-new-i", 3765, 0.7143),
    ("stall", "every-stall", 3789, 0.7143),
    ("stall", "with-run", 3765, 0.7143),
    ("short_groups", "held-new-i", 1607, 0.6061),
    ("short_groups", "every-stall", 1603, 0.5970),
    ("short_groups", "with-run", 1595, 0.6250),
])
def test_revision_a_ready_rules_on_small_cases(name, rule, cycles, rate):
    atoms, lanes = case(name)
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(ready_rule=rule), "A")
    assert (result["cycles"], round(result["rate"], 4)) == (cycles, rate)


class RecordingTile(cycle_model.Tile):
    """Tile that keeps lane_run and a taken new-i word in the pins before each cycle, and the registers after it."""

    log = []

    def step(self, cycle, pair_valid, beat, pair_ready, start):
        ran = self.lane_run
        word = self.pin_word
        held = bool(self.pin_valid and self.pin_ready and word & gm.WORD_VALID and word & gm.WORD_NEW_I)
        super().step(cycle, pair_valid, beat, pair_ready, start)
        RecordingTile.log.append((self.number, ran, self.lane_run, self.tile_ready, held))


def ready_log(monkeypatch, name, revision, **settings):
    RecordingTile.log = []
    monkeypatch.setattr(cycle_model, "Tile", RecordingTile)
    atoms, lanes = case(name)
    cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    return RecordingTile.log


def restarts(log):
    """Whether the pins held a new-i word, and the ready loaded, in each last cycle of a stall."""
    return [(held, ready) for _, ran, run, ready, held in log if not ran and run]


def test_revision_a_ready_waits_only_after_a_held_new_i_word(monkeypatch):
    ends = restarts(ready_log(monkeypatch, "short_groups", "A"))
    assert (True, 0) in ends and (False, 1) in ends
    assert (True, 1) not in ends


def test_revision_a_ready_after_its_first_mend_waits_after_every_stall(monkeypatch):
    ends = restarts(ready_log(monkeypatch, "short_groups", "A", ready_rule="every-stall"))
    assert ends
    assert not any(ready for _, ready in ends)


def test_revision_a_ready_before_its_mend_rises_with_lane_run(monkeypatch):
    ends = restarts(ready_log(monkeypatch, "short_groups", "A", ready_rule="with-run"))
    assert (True, 1) in ends


class EndTile(cycle_model.Tile):
    """Tile that notes a stall with a valid end-of-pass word in its pins."""

    stalled_at_end = False

    def step(self, cycle, pair_valid, beat, pair_ready, start):
        word = self.pin_word
        if not self.lane_run and self.accepted() and word & gm.WORD_EOP and word & gm.WORD_VALID:
            EndTile.stalled_at_end = True
        super().step(cycle, pair_valid, beat, pair_ready, start)


def test_pair_of_an_end_of_pass_word_held_through_a_stall_is_taken(monkeypatch):
    EndTile.stalled_at_end = False
    monkeypatch.setattr(cycle_model, "Tile", EndTile)
    lane = []
    for group in range(40):
        seconds = sorted([4 * group % 124 + 4, (4 * group + 8) % 124 + 4])
        lane += [(128 + group, second, 16) for second in seconds]
    result = cycle_model.simulate(256, [lane, [], [], []], cycle_model.Policy(), "A")
    assert EndTile.stalled_at_end
    assert 0 < result["rate"] <= 1


def test_unknown_ready_rule_is_refused():
    with pytest.raises(AssertionError, match="unknown ready rule"):
        cycle_model.Policy(ready_rule="with-lane")


class UpdateLog(cycle_model.Buffer):
    """Buffer that keeps the cycle of every update it takes."""

    updates = []

    def __init__(self, policy):
        super().__init__(policy)
        self.cycles = 0

    def step(self, updates, bank, drain, running=True):
        self.cycles += 1
        if updates:
            UpdateLog.updates.append((self.cycles, tuple(updates)))
        return super().step(updates, bank, drain, running)


def test_new_i_pair_reaches_the_buffer_in_the_slot_after_it(monkeypatch):
    UpdateLog.updates = []
    monkeypatch.setattr(cycle_model, "Buffer", UpdateLog)
    atoms = [systems.make_atom("O", (1.0 + 0.1 * n, 1.0, 1.0)) for n in range(8)]
    lanes = [[(1, 2, 16), (1, 3, 16), (1, 4, 16), (5, 6, 16), (5, 7, 16)], [], [], []]
    cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(), "B")

    # the second group's new-i word and its empty slot come after (1, 4)
    first_pass = UpdateLog.updates[:5]
    assert [updates for _, updates in first_pass] == [(1, 2), (1, 3), (1, 4), (5, 6), (5, 7)]
    cycles = [cycle for cycle, _ in first_pass]
    assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [1, 1, 2, 1]


@pytest.mark.parametrize("settings, message", [
    ({"ready_free": 3}, "lost or repeated pairs"),
    ({"ready_free": 2, "stall_free": 1}, "lost or repeated pairs"),
    ({"ready_lookahead": "valid", "stall_free": 0}, "allocation without a free entry"),
])
def test_thresholds_below_revision_b_rule_fail(settings, message):
    atoms, lanes = case("combine")
    with pytest.raises(AssertionError, match=message):
        cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), "B")


@pytest.mark.parametrize("name", ["thresholds", "next-valid", "next-group", "next-group-eviction",
                                  "evict-at-allocation", "thresholds+evict", "next-group+evict"])
@pytest.mark.parametrize("case_name", ["combine", "drain", "stall"])
def test_attempts_keep_every_pair(name, case_name):
    revision, settings = SETTINGS[name]
    atoms, lanes = case(case_name)
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    assert 0 < result["rate"] <= 1
